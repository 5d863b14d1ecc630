// CSI ingest

module jtp_ingest
  import jtp_pkg::*;
(
  input  logic                   clk,
  input  logic                   gated_clk,
  input  logic                   reset,
  input  logic                   port_reset,

  input  logic                   csi_tvalid,
  output logic                   csi_tready,
  input  logic [63:0]            csi_tdata,
  input  logic                   csi_tlast,
  input  logic [1:0]             csi_tuser,

  input  logic [3:0][31:0]       committed_limit,
  input  logic [3:0]             committed_ap_mask,
  input  logic [31:0]            committed_user_map,
  input  logic [2:0]             committed_passes,

  // Buffers from the sequencer
  input  logic                   free_valid,
  input  logic [1:0]             free_buffer,
  output logic                   open,
  output logic [1:0]             open_buffer,
  output logic                   open_first,
  output logic [3:0][31:0]       record_limit,
  output logic [7:0]             record_active,
  output logic [2:0]             record_passes,

  // Writes toward the compute port
  output logic                   write_valid,
  output logic                   write_close,
  output logic                   write_write,
  output logic [1:0]             write_buffer,
  output logic                   write_half,
  output logic [1:0]             write_slice,
  output logic [ADDR_WIDTH-1:0]  write_address,
  output logic [SLICE_WIDTH-1:0] write_data,
  output logic                   write_tg_end,
  output logic                   write_last,
  input  logic                   write_credit,

  output logic                   malformed,
  output logic                   busy
);

  localparam int CREDITS = 4;

  // Input queue
  logic [1:0][63:0] queue_data;
  logic [1:0]       queue_last;
  logic [1:0][1:0]  queue_user;
  logic [1:0][3:0][31:0] queue_limit;
  logic [1:0][3:0]  queue_ap_mask;
  logic [1:0][31:0] queue_user_map;
  logic [1:0][2:0]  queue_passes;
  logic             queue_head;
  logic             queue_tail;
  logic [1:0]       queue_count;
  logic [1:0]       queue_count_next;
  logic             ready;
  logic             taken;
  logic             pop;

  // Framing
  logic       frame_open;
  logic       dropping;
  logic [5:0] beat_index;
  logic [9:0] frame_tgs;
  logic       frame_first_tg;
  logic       head_valid;
  logic [63:0] head_data;
  logic       head_last;
  logic       head_start;
  logic       head_stop;
  logic [3:0][31:0] head_limit;
  logic [3:0] head_ap_mask;
  logic [31:0] head_user_map;
  logic [2:0] head_passes;
  logic [5:0] position;
  logic       in_frame;
  logic       accept;
  logic       fill_ready;
  logic       early_last;
  logic       missing_last;
  logic       tg_complete;
  logic       frame_ends;
  logic [3:0] beat_mask;
  logic [1:0][15:0] beat_real;
  logic [1:0][15:0] beat_imag;
  logic [63:0] beat_stored;
  logic        present;

  // Frame configuration
  logic [3:0][31:0] frame_limit;
  logic [3:0]       frame_ap_mask;
  logic [31:0]      frame_user_map;
  logic [2:0]       frame_passes;
  logic [7:0]       column_filled;
  logic [7:0]       user_mapped;
  logic [7:0][2:0]  user_column;
  logic [7:0]       filled;
  logic [7:0]       mapped;
  logic [7:0][2:0]  mapped_column;
  logic [7:0][2:0]  target_column;
  logic [2:0]       user_target;
  logic             user_zero;

  // Banks
  logic                 fill_bank;
  logic [1:0]           bank_busy;
  logic [1:0][7:0][63:0] bank_data;
  logic [1:0]           bank_tg_end;
  logic [1:0]           bank_last;
  logic [1:0]           bank_first;
  logic [1:0][2:0]      bank_column;
  logic [1:0]           bank_zero;
  logic [1:0][35:0]     bank_energy;
  logic [1:0]           bank_summed;
  logic [1:0]           bank_ready;
  logic [1:0][4:0]      bank_shift;

  // Energy pipeline
  logic                 square_valid;
  logic                 square_bank;
  logic [2:0]           square_index;
  logic [3:0][15:0]     square_part;
  logic                 sum_valid;
  logic                 sum_bank;
  logic [2:0]           sum_index;
  logic [3:0][31:0]     sum_square;
  logic                 add_valid;
  logic                 add_bank;
  logic [2:0]           add_index;
  logic [33:0]          add_energy;

  // Write-out
  logic                 out_bank;
  logic [3:0]           out_index;
  logic                 held;
  logic [1:0]           held_buffer;
  logic [4:0]           slot;
  logic [2:0]           credits;
  logic                 push;
  logic                 out_active;
  logic                 manage;
  logic                 need_close;
  logic                 need_open;
  logic                 writing;
  logic [2:0]           out_position;
  logic [63:0]          out_beat;
  logic                 out_ready;
  logic                 out_first;
  logic                 out_last;
  logic                 out_bank_tg_end;
  logic [4:0]           out_shift;
  logic                 out_zero;
  logic [2:0]           out_column;
  logic [63:0]          out_shifted;
  logic                 out_tg_end;
  logic                 out_close;

  // Accept beats from a flip-flop ready. The port's flip-flop drives only the pin, and a copy
  // drives the queue's enables, so that their fanout stays off the port's output timing.
  assign taken            = csi_tvalid && ready;
  assign queue_count_next = queue_count + 2'(taken) - 2'(pop);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      csi_tready <= 1'b0;
      ready      <= 1'b0;
    end else begin
      csi_tready <= queue_count_next != 2'd2;
      ready      <= queue_count_next != 2'd2;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (taken) begin
      if (queue_tail) begin
        queue_data[1] <= csi_tdata;
        queue_last[1] <= csi_tlast;
        queue_user[1] <= csi_tuser;
      end else begin
        queue_data[0] <= csi_tdata;
        queue_last[0] <= csi_tlast;
        queue_user[0] <= csi_tuser;
      end
    end
  end

  // Copy the committed set with each beat as the port takes it. A frame's first beat can wait in
  // the queue while a commit completes, and the frame must keep the set of the edge that took it.
  always_ff @(posedge gated_clk) begin
    if (taken) begin
      if (queue_tail) begin
        queue_limit[1]    <= committed_limit;
        queue_ap_mask[1]  <= committed_ap_mask;
        queue_user_map[1] <= committed_user_map;
        queue_passes[1]   <= committed_passes;
      end else begin
        queue_limit[0]    <= committed_limit;
        queue_ap_mask[0]  <= committed_ap_mask;
        queue_user_map[0] <= committed_user_map;
        queue_passes[0]   <= committed_passes;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      queue_head  <= 1'b0;
      queue_tail  <= 1'b0;
      queue_count <= '0;
    end else begin
      queue_head  <= queue_head ^ pop;
      queue_tail  <= queue_tail ^ taken;
      queue_count <= queue_count_next;
    end
  end

  // Classify the beat at the head
  assign head_valid = queue_count != '0;
  assign head_data  = queue_head ? queue_data[1] : queue_data[0];
  assign head_last  = queue_head ? queue_last[1] : queue_last[0];
  assign head_start = queue_head ? queue_user[1][0] : queue_user[0][0];
  assign head_stop  = queue_head ? queue_user[1][1] : queue_user[0][1];
  assign head_limit    = queue_head ? queue_limit[1] : queue_limit[0];
  assign head_ap_mask  = queue_head ? queue_ap_mask[1] : queue_ap_mask[0];
  assign head_user_map = queue_head ? queue_user_map[1] : queue_user_map[0];
  assign head_passes   = queue_head ? queue_passes[1] : queue_passes[0];
  assign position   = head_start ? 6'd0 : beat_index;
  assign in_frame   = head_start || (!dropping && (beat_index != 6'd0 || frame_open));
  assign fill_ready = !(fill_bank ? bank_busy[1] : bank_busy[0]);
  assign early_last   = head_last && position != 6'd63;
  assign missing_last = !head_last && position == 6'd63;
  assign pop          = head_valid && (!in_frame || fill_ready);
  assign accept       = pop && in_frame && !early_last && !missing_last;
  assign tg_complete  = accept && position == 6'd63;
  assign frame_ends   = head_stop || frame_tgs == 10'd1023;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      frame_open     <= 1'b0;
      dropping       <= 1'b0;
      beat_index     <= '0;
      frame_tgs      <= '0;
      frame_first_tg <= 1'b0;
      malformed      <= 1'b0;
    end else begin
      malformed <= 1'b0;
      if (pop) begin
        if (head_start) begin
          frame_open     <= 1'b1;
          frame_tgs      <= '0;
          frame_first_tg <= 1'b1;
          dropping       <= 1'b0;
          malformed      <= dropping || beat_index != 6'd0;
        end
        if (!in_frame) begin
          dropping   <= !head_last;
          beat_index <= head_last ? 6'd0 : 6'd1;
        end else if (early_last) begin
          malformed  <= 1'b1;
          beat_index <= '0;
        end else if (missing_last) begin
          malformed  <= 1'b1;
          dropping   <= 1'b1;
          beat_index <= '0;
        end else begin
          beat_index <= position + 6'd1;
        end
        if (tg_complete) begin
          frame_tgs      <= frame_tgs + 10'd1;
          frame_first_tg <= 1'b0;
          if (frame_ends) begin
            frame_open <= 1'b0;
            malformed  <= !head_stop;
          end
        end
      end
    end
  end

  // Keep the configuration that came with the frame's first beat
  always_ff @(posedge gated_clk) begin
    if (pop && head_start) begin
      frame_limit    <= head_limit;
      frame_ap_mask  <= head_ap_mask;
      frame_user_map <= head_user_map;
      frame_passes   <= head_passes;
    end
  end

  // Find the filled columns and the column of each CSI user
  always_comb begin
    column_filled = '0;
    user_mapped   = '0;
    user_column   = '0;
    for (int column = 0; column < 8; column++) begin
      logic repeated;
      repeated = 1'b0;
      for (int lower = 0; lower < column; lower++) begin
        if (frame_user_map[24+lower] && frame_user_map[3*lower +: 3] == frame_user_map[3*column +: 3]) begin
          repeated = 1'b1;
        end
      end
      column_filled[column] = frame_user_map[24+column] && !repeated;
    end
    for (int user = 0; user < 8; user++) begin
      for (int column = 0; column < 8; column++) begin
        if (column_filled[column] && frame_user_map[3*column +: 3] == 3'(user)) begin
          user_mapped[user] = 1'b1;
          user_column[user] = 3'(column);
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    filled        <= column_filled;
    mapped        <= user_mapped;
    mapped_column <= user_column;
  end

  // Give each unmapped user the next inactive column, to be written as zero
  always_comb begin
    for (int user = 0; user < 8; user++) begin
      logic [3:0] rank;
      logic [3:0] seen;
      rank = '0;
      seen = '0;
      for (int lower = 0; lower < user; lower++) begin
        rank = rank + 4'(!mapped[lower]);
      end
      target_column[user] = mapped_column[user];
      for (int column = 0; column < 8; column++) begin
        if (!filled[column]) begin
          if (!mapped[user] && seen == rank) begin
            target_column[user] = 3'(column);
          end
          seen = seen + 4'd1;
        end
      end
    end
  end

  // Conjugate and mask the beat
  assign beat_mask = head_start ? head_ap_mask : frame_ap_mask;

  always_comb begin
    case (position[2:1])
      2'd0:    present = beat_mask[0];
      2'd1:    present = beat_mask[1];
      2'd2:    present = beat_mask[2];
      default: present = beat_mask[3];
    endcase
    for (int element = 0; element < 2; element++) begin
      beat_real[element] = head_data[32*element +: 16];
      beat_imag[element] = head_data[32*element+16 +: 16];
      if (beat_imag[element] == 16'h8000) begin
        beat_imag[element] = 16'h7FFF;
      end else begin
        beat_imag[element] = -beat_imag[element];
      end
      if (!present) begin
        beat_real[element] = '0;
        beat_imag[element] = '0;
      end
    end
    beat_stored = {beat_imag[1], beat_real[1], beat_imag[0], beat_real[0]};
  end

  // Fill the banks, one CSI user each
  always_comb begin
    user_target = target_column[0];
    user_zero   = !mapped[0];
    for (int user = 1; user < 8; user++) begin
      if (position[5:3] == 3'(user)) begin
        user_target = target_column[user];
        user_zero   = !mapped[user];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int index = 0; index < 8; index++) begin
        if (accept && fill_bank == bank[0] && position[2:0] == 3'(index)) begin
          bank_data[bank][index] <= beat_stored;
        end
      end
      if (accept && fill_bank == bank[0] && position[2:0] == 3'd7) begin
        bank_tg_end[bank] <= position == 6'd63;
        bank_last[bank]   <= position == 6'd63 && frame_ends;
        bank_first[bank]  <= frame_first_tg && position[5:3] == 3'd0;
        bank_column[bank] <= user_target;
        bank_zero[bank]   <= user_zero;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fill_bank <= 1'b0;
    end else if (accept && position[2:0] == 3'd7) begin
      fill_bank <= !fill_bank;
    end
  end

  // Square the parts
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      square_valid <= 1'b0;
      sum_valid    <= 1'b0;
      add_valid    <= 1'b0;
    end else begin
      square_valid <= accept;
      sum_valid    <= square_valid;
      add_valid    <= sum_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    square_bank  <= fill_bank;
    square_index <= position[2:0];
    square_part  <= beat_stored;
    sum_bank     <= square_bank;
    sum_index    <= square_index;
    for (int part = 0; part < 4; part++) begin
      sum_square[part] <= 32'($signed(square_part[part]) * $signed(square_part[part]));
    end
    add_bank   <= sum_bank;
    add_index  <= sum_index;
    add_energy <= 34'(sum_square[0]) + 34'(sum_square[1]) + 34'(sum_square[2]) + 34'(sum_square[3]);
  end

  // Sum the energy of each user
  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (add_valid && add_bank == bank[0]) begin
        if (add_index == 3'd0) begin
          bank_energy[bank] <= 36'(add_energy);
        end else begin
          bank_energy[bank] <= bank_energy[bank] + 36'(add_energy);
        end
      end
    end
  end

  // Turn each final energy into its shift
  function automatic logic [4:0] energy_shift(input logic [35:0] energy);
    int length;
    int shift;
    length = 0;
    for (int bit_index = 0; bit_index < 36; bit_index++) begin
      if (energy[bit_index]) begin
        length = bit_index + 1;
      end
    end
    shift = (30 - length) >>> 1;
    if (length == 0) begin
      shift = 0;
    end else if (shift > 14) begin
      shift = 14;
    end else if (shift < -3) begin
      shift = -3;
    end
    return 5'(shift);
  endfunction

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bank_summed <= '0;
      bank_ready  <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (add_valid && add_bank == bank[0] && add_index == 3'd7) begin
          bank_summed[bank] <= 1'b1;
        end else if (bank_summed[bank]) begin
          bank_summed[bank] <= 1'b0;
          bank_ready[bank]  <= 1'b1;
        end
        if (writing && out_bank == bank[0] && out_index == 4'd7 && push) begin
          bank_ready[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (bank_summed[bank]) begin
        bank_shift[bank] <= energy_shift(bank_energy[bank]);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bank_busy <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (accept && position[2:0] == 3'd7 && fill_bank == bank[0]) begin
          bank_busy[bank] <= 1'b1;
        end else if (writing && out_bank == bank[0] && out_index == 4'd7 && push) begin
          bank_busy[bank] <= 1'b0;
        end
      end
    end
  end

  // Select the bank being written out
  always_comb begin
    out_ready       = out_bank ? bank_ready[1] : bank_ready[0];
    out_first       = out_bank ? bank_first[1] : bank_first[0];
    out_last        = out_bank ? bank_last[1] : bank_last[0];
    out_bank_tg_end = out_bank ? bank_tg_end[1] : bank_tg_end[0];
    out_shift       = out_bank ? bank_shift[1] : bank_shift[0];
    out_zero        = out_bank ? bank_zero[1] : bank_zero[0];
    out_column      = out_bank ? bank_column[1] : bank_column[0];
    out_beat        = '0;
    for (int index = 0; index < 8; index++) begin
      if (out_index[2:0] == 3'(index)) begin
        out_beat = out_bank ? bank_data[1][index] : bank_data[0][index];
      end
    end
  end

  // Take a buffer before the first user of a tone group is written
  assign out_active = out_ready;
  assign manage     = out_active && out_index == 4'd8;
  assign need_close = out_first && held && slot != 5'd0;
  assign need_open  = !held || out_first;
  assign writing    = out_active && out_index != 4'd8;

  assign out_position = out_index[2:0];
  assign out_tg_end   = out_bank_tg_end && out_position == 3'd7;
  assign out_close    = out_tg_end && (out_last || slot == 5'd31);

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      logic signed [15:0] value;
      logic        [4:0]  shift;
      value = $signed(out_beat[16*part +: 16]);
      shift = out_shift;
      if (shift[4]) begin
        out_shifted[16*part +: 16] = 16'(value >>> (5'd0 - shift));
      end else begin
        out_shifted[16*part +: 16] = 16'(value <<< shift);
      end
    end
    if (out_zero) begin
      out_shifted = '0;
    end
  end

  assign push = credits != 3'd0 && ((manage && need_close) || writing);
  assign open = manage && !need_close && need_open && (held || free_valid);

  assign open_buffer   = held ? held_buffer : free_buffer;
  assign open_first    = out_first;
  assign record_limit  = frame_limit;
  assign record_active = filled;
  assign record_passes = frame_passes;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      out_bank <= 1'b0;
      out_index <= 4'd8;
      held      <= 1'b0;
      slot      <= '0;
      credits   <= 3'(CREDITS);
    end else begin
      credits <= credits - 3'(push) + 3'(write_credit);
      if (manage) begin
        if (need_close) begin
          if (push) begin
            held <= 1'b0;
          end
        end else if (!need_open) begin
          out_index <= 4'd0;
        end else if (open) begin
          held        <= 1'b1;
          held_buffer <= open_buffer;
          slot        <= '0;
          out_index   <= 4'd0;
        end
      end else if (writing && push) begin
        if (out_index == 4'd7) begin
          out_index <= 4'd8;
          out_bank  <= !out_bank;
          if (out_tg_end) begin
            slot <= slot + 5'd1;
          end
          if (out_close) begin
            held <= 1'b0;
          end
        end else begin
          out_index <= out_index + 4'd1;
        end
      end
    end
  end

  // Register the write toward the compute port
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= push;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (push) begin
      write_close   <= !writing || out_close;
      write_write   <= writing;
      write_buffer  <= held_buffer;
      write_half    <= out_position[2];
      write_slice   <= out_position[1:0];
      write_address <= {slot, out_column};
      write_data    <= out_shifted;
      write_tg_end  <= writing && out_tg_end;
      write_last    <= writing && out_last;
    end
  end

  // Keep the clock running while anything is in flight
  assign busy = queue_count != '0 || bank_busy != '0 || square_valid || sum_valid || add_valid
             || bank_summed != '0 || write_valid || credits != 3'(CREDITS) || malformed;

endmodule
