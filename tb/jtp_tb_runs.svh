// Jasper-JTP testbench runs

  // ---------------------------------------------------------------------------
  // Shared steps

  // Send segments back to back, committing each configuration after the previous frame has started.
  // Wait until the first beat of a segment is taken, not merely until the driver reaches it, because
  // a segment released behind another is reached only when the earlier beats have gone.
  task automatic send_segments(input int first, input int last);
    for (int i = first; i <= last; i++) begin
      if (seg_flag(i, F_COMMIT)) commit_config(i);
      csi_release(seg_word(i, W_CSI_START), seg_word(i, W_CSI_COUNT));
      while (seg_word(i, W_CSI_COUNT) > 0 && csi_index <= seg_word(i, W_CSI_START)) next_sample();
    end
  endtask

  task automatic csi_put(input int index, input logic [1:0] user, input logic last, input logic [63:0] data);
    csi_mem[index] = {4'h0, 1'b0, user, last, data};
  endtask

  // Offer the first beat of a segment for clk edge target and check that it is taken there
  task automatic release_at(input int index, input longint target);
    while (cycle + 1 < target - 1) next_sample();
    csi_release(seg_word(index, W_CSI_START), seg_word(index, W_CSI_COUNT));
  endtask

  // Wait for the write handshake of COMMIT and give its aclk edge
  task automatic watch_commit(output longint coming_edge);
    coming_edge = -1;
    while (coming_edge < 0) begin
      next_sample();
      if (aclk_edge_next() && axil_awvalid && axil_awready && axil_wvalid && axil_wready &&
          axil_awaddr[7:2] == REG_COMMIT[7:2] && axil_wdata[0])
        coming_edge = acycle + 1;
    end
  endtask

  // Check that the outcome switches at most once as the offset grows, and has switched by bound.
  // With primary_late the trials go from the alternative set to the primary one, else the reverse.
  task automatic check_switch(input string what, input int first_seg, input int count, input int offsets [],
                              input bit primary_late, input int bound);
    int late;
    int choice;
    late = primary_late ? 1 : 2;
    for (int t = 0; t < count; t++) begin
      choice = seg_choice[first_seg + t];
      if (choice == 0) fail($sformatf("%s: trial %0d has no outcome", what, t));
      note($sformatf("%s: offset %0d gives the %s set", what, offsets[t], choice == 1 ? "primary" : "alternative"));
    end
    for (int t = 0; t < count; t++) begin
      choice = seg_choice[first_seg + t];
      for (int u = 0; u < count; u++)
        if (offsets[u] > offsets[t] && choice == late && seg_choice[first_seg + u] != late)
          fail($sformatf("%s: outcome switched back between offsets %0d and %0d", what, offsets[t], offsets[u]));
      if (offsets[t] >= bound && choice != late)
        fail($sformatf("%s: offset %0d is past %0d and has not switched", what, offsets[t], bound));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sustained frame at full CSI and PHY rate

  task automatic run_workload();
    int tone_groups;
    int buffers;
    int first;
    int last;
    longint span;
    longint rate;
    watchdog_cycles = 120000;
    load_vectors("workload");
    first_reset();
    phy_mode = 0;
    csi_gap_pct = 0;
    send_segments(0, segments - 1);
    wait_phy_done(100000);
    tone_groups = seg_word(0, W_PHY_COUNT) / TG_BEATS;
    buffers = tone_groups / jtp_pkg::TG_PER_BUFFER;
    if (buffers < 4) fail("workload needs four full buffers");

    // Report when each buffer began to leave
    for (int k = 1; k < buffers; k++) begin
      first = k * jtp_pkg::TG_PER_BUFFER;
      note($sformatf("tone group %0d out %0d cycles after tone group %0d", first,
                     tg_done_edge[first] - tg_done_edge[first - jtp_pkg::TG_PER_BUFFER],
                     first - jtp_pkg::TG_PER_BUFFER));
    end

    // A buffer leaves in a burst once the scaler has finished it, so the rate is taken between the
    // first tone groups of the second and the last buffer but one. The last buffer is left out
    // because its scaler runs alone once the QR array has finished the frame.
    first = jtp_pkg::TG_PER_BUFFER;
    last = (buffers - 2) * jtp_pkg::TG_PER_BUFFER;
    span = tg_done_edge[last] - tg_done_edge[first];
    rate = (span + last - first - 1) / (last - first);
    $display("FIGURE cycles_per_precoder %0d", rate);
    $display("FIGURE frame_cycles %0d", phy_last_take - csi_first_edge);
    $display("FIGURE frame_tone_groups %0d", tone_groups);
    if (rate > 2048 / LANES)
      fail($sformatf("%0d cycles a precoder between tone groups %0d and %0d, above 2,048/LANES = %0d",
                     rate, first, last, 2048 / LANES));
    check_counts_and_status(status_events, STATUS_FIELDS);
  endtask

  // ---------------------------------------------------------------------------
  // PHY backpressure, toggling every cycle and then at random

  task automatic run_backpressure();
    watchdog_cycles = 40000;
    load_vectors("backpressure");
    first_reset();
    phy_mode = 1;
    send_segments(0, segments - 1);
    wait_segment_out(0, 30000);
    note("toggling ready done, random ready next");
    phy_mode = 2;
    phy_ready_pct = 40;
    wait_phy_done(30000);
    phy_mode = 0;
    check_counts_and_status(status_events, STATUS_FIELDS);
  endtask

  // ---------------------------------------------------------------------------
  // CSI gaps and malformed framing

  task automatic run_csi_stall();
    watchdog_cycles = 40000;
    load_vectors("csi_stall");
    first_reset();
    csi_gap_pct = 40;
    send_segments(0, 0);
    csi_gap_pct = 10;
    send_segments(1, 1);
    phy_mode = 2;
    phy_ready_pct = 80;
    wait_segment_out(1, 40000);

    // Send a frame at about a third of the QR array's rate. Every tone group but the last is then
    // solved and scaled while the frame streams in, so the last PHY beat follows the last CSI beat
    // within one QR pair, one scaler job and the buffer's beats.
    if (segments != 3) fail("csi_stall needs three segments");
    phy_mode = 0;
    csi_gap_pct = 88;
    send_segments(2, 2);
    wait_phy_done(40000);
    begin
      longint tail;
      longint bound;
      int tone_groups;
      tone_groups = seg_word(2, W_PHY_COUNT) / TG_BEATS;
      tail = phy_last_take - csi_last_take;
      bound = 2 * 256 + (64 + 32 * seg_word(2, W_CONFIG + 6)) + TG_BEATS * tone_groups + 128;
      note($sformatf("slow frame of %0d tone groups: last PHY beat %0d cycles after the last CSI beat, bound %0d",
                     tone_groups, tail, bound));
      if (tail > bound) fail($sformatf("slow frame left %0d cycles after its last CSI beat, bound %0d", tail, bound));
    end
    check_counts_and_status(status_events, STATUS_FIELDS);
  endtask

  // ---------------------------------------------------------------------------
  // Back-to-back frames of other settings, and commits around a frame start

  task automatic run_frames();
    int plain;
    int trials;
    int offsets [];
    longint written;
    longint target;
    watchdog_cycles = 60000;
    load_vectors("frames");
    first_reset();
    plain = 0;
    while (plain < segments && !seg_flag(plain, F_ALT)) plain++;
    note($sformatf("%0d back-to-back frames", plain));
    send_segments(0, plain - 1);
    wait_segment_out(plain - 1, 40000);

    // Sweep the first beat of a one-tone-group frame across the commit that completes near it
    trials = segments - plain;
    offsets = new[trials];
    for (int t = 0; t < trials; t++) begin
      int index;
      index = plain + t;
      write_config(index, 1'b0);
      if (t == 0) begin
        csi_release(seg_word(index, W_CSI_START), seg_word(index, W_CSI_COUNT));
        while (csi_index <= seg_word(index, W_CSI_START)) next_sample();
        axi_write_timed(REG_COMMIT, 32'h1, 4'hF, 0, 0, 0, written);
      end else begin
        fork
          axi_write_timed(REG_COMMIT, 32'h1, 4'hF, 0, 0, 0, written);
          begin
            watch_commit(target);
            release_at(index, 2 * target + (t <= 12 ? t : 12 + 3 * (t - 12)));
          end
        join
        while (csi_index <= seg_word(index, W_CSI_START)) next_sample();
      end
      offsets[t] = int'(csi_take_edge[seg_word(index, W_CSI_START)] - 2 * written);
      commit_wait(written, 8);
      wait_segment_out(index, 20000);
    end
    check_switch("commit against frame start", plain, trials, offsets, 1'b1, 17);
    for (int t = 0; t < trials; t++)
      if (offsets[t] <= 0 && seg_choice[plain + t] != 2)
        fail($sformatf("a commit written at offset %0d reached a frame that had already started", offsets[t]));
    check_counts_and_status(status_events, STATUS_FIELDS);
  endtask

  // Poll COMMIT after a write at aclk edge written
  task automatic commit_wait(input longint written, input int bound);
    logic [31:0] data;
    longint taken;
    do begin
      axi_read_timed(REG_COMMIT, 0, data, taken);
      if (taken < 0) fail("COMMIT read cut by a reset");
      if (data[0] && taken > written + bound)
        fail($sformatf("COMMIT still pending at aclk edge %0d, written at %0d", taken, written));
    end while (data[0] === 1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Absent users and peers, singular columns, correlated full-scale channels

  task automatic run_absent();
    watchdog_cycles = 60000;
    load_vectors("absent");
    first_reset();
    send_segments(0, segments - 1);
    wait_phy_done(50000);
    check_counts_and_status(status_events, STATUS_FIELDS);
    clear_status_bits(status_events & STATUS_FIELDS);
  endtask

  // Clear the set STATUS bits one at a time, checking that each write clears its own bit alone
  task automatic clear_status_bits(input logic [31:0] expected);
    logic [31:0] data;
    if ($countones(expected) < 2) fail("the status clear needs two bits set");
    axi_write(REG_IRQ_ENABLE, STATUS_FIELDS);
    axi_write(REG_STATUS, 32'h0);
    read_status(data, STATUS_FIELDS);
    if ((data & STATUS_FIELDS) !== expected) fail($sformatf("STATUS %h after writing 0, expected %h", data, expected));
    for (int b = 0; b < 10; b++) begin
      if (expected[b]) begin
        axi_write(REG_STATUS, 32'(1) << b);
        expected[b] = 1'b0;
        read_status(data, STATUS_FIELDS);
        if ((data & STATUS_FIELDS) !== expected)
          fail($sformatf("STATUS %h after clearing bit %0d, expected %h", data, b, expected));
      end
    end
    note("every status bit cleared alone");
  endtask

  // ---------------------------------------------------------------------------
  // Power limits on the output weights, with unequal loads

  task automatic run_power();
    watchdog_cycles = 60000;
    load_vectors("power");
    first_reset();
    phy_mode = 2;
    phy_ready_pct = 70;
    send_segments(0, segments - 1);
    wait_phy_done(50000);
    check_counts_and_status(status_events, STATUS_FIELDS);
  endtask

  // ---------------------------------------------------------------------------
  // Registers

  function automatic logic [31:0] clamp_passes(input logic [2:0] value);
    if (value == 0) return 1;
    if (value > 4) return 4;
    return 32'(value);
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] value, input logic [3:0] strb);
    logic [31:0] result;
    for (int b = 0; b < 4; b++) result[8 * b +: 8] = strb[b] ? value[8 * b +: 8] : old[8 * b +: 8];
    return result;
  endfunction

  logic [31:0] shadow [16];
  logic [31:0] field_mask [16];

  task automatic check_all_registers(input string what);
    for (int r = 0; r < 16; r++)
      if (field_mask[r] != 0) expect_reg(8'(4 * r), shadow[r], field_mask[r], what);
  endtask

  // Send four beats with an early csi_tlast, opening a frame first when asked
  int trigger_next = 0;
  task automatic send_trigger(input bit open_frame);
    int first;
    first = trigger_next;
    for (int b = 0; b < 4; b++)
      csi_put(first + b, (b == 0 && open_frame) ? 2'b01 : 2'b00, b == 3, {$urandom, $urandom});
    trigger_next += 4;
    csi_release(first, 4);
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] old;
    logic [3:0] strb;
    longint w_taken;
    longint r_taken;
    longint a_release;
    longint set_edge;
    int same_edge;
    int set_delay;
    int write_latency;
    logic [7:0] rw_regs [7];
    logic [7:0] other [9];
    watchdog_cycles = 30000;
    segments = 0;
    first_reset();

    // Reset values
    note("reset values");
    for (int r = 0; r < 16; r++) begin
      shadow[r] = '0;
      field_mask[r] = '0;
    end
    shadow[0] = ID_VALUE;              field_mask[0] = 32'hFFFFFFFF;
    shadow[2] = 0;                     field_mask[2] = 32'h1;
    for (int a = 0; a < 4; a++) begin
      shadow[4 + a] = LIMIT_RESET;
      field_mask[4 + a] = 32'hFFFFFFFF;
    end
    shadow[8] = AP_MASK_RESET;         field_mask[8] = 32'hF;
    shadow[9] = USER_MAP_RESET;        field_mask[9] = 32'hFFFFFFFF;
    shadow[10] = PASSES_RESET;         field_mask[10] = 32'h7;
    shadow[12] = 0;                    field_mask[12] = STATUS_FIELDS;
    shadow[13] = 0;                    field_mask[13] = STATUS_FIELDS;
    shadow[14] = 0;                    field_mask[14] = 32'hFFFFFFFF;
    shadow[15] = 0;                    field_mask[15] = 32'hFFFFFFFF;
    check_all_registers("reset value");
    other = '{8'h04, 8'h0C, 8'h2C, 8'h40, 8'h44, 8'h7C, 8'h80, 8'hC0, 8'hFC};
    foreach (other[i]) expect_reg(other[i], 0, 32'hFFFFFFFF, "unlisted address");
    expect_reg(8'h03, ID_VALUE, 32'hFFFFFFFF, "ID with address bits 1 and 0 set");
    expect_reg(8'h26, USER_MAP_RESET, 32'hFFFFFFFF, "USER_MAP with address bit 1 set");

    // Read and write
    note("read and write");
    rw_regs = '{8'h10, 8'h14, 8'h18, 8'h1C, 8'h20, 8'h24, 8'h34};
    repeat (3) begin
      foreach (rw_regs[i]) begin
        value = $urandom;
        axi_write(rw_regs[i], value);
        shadow[rw_regs[i] >> 2] = value;
        expect_reg(rw_regs[i], value, field_mask[rw_regs[i] >> 2], "write then read");
      end
    end
    axi_write(REG_IRQ_ENABLE, 0);
    shadow[13] = 0;
    check_all_registers("after writes");

    // Byte strobes
    note("byte strobes");
    for (int s = 0; s < 16; s++) begin
      logic [7:0] addr;
      longint taken;
      addr = rw_regs[s % 6];
      value = $urandom;
      strb = 4'(s);
      axi_write_timed(addr, value, strb, 0, 0, 0, taken);
      shadow[addr >> 2] = merge(shadow[addr >> 2], value, strb);
      expect_reg(addr, shadow[addr >> 2], field_mask[addr >> 2], $sformatf("strobe %b", strb));
    end

    // Writes that must change nothing, and an aliased address that must
    note("read-only and unlisted writes");
    axi_write(REG_ID, 32'h0);
    axi_write(REG_TG_COUNT, 32'hFFFF_FFFF);
    axi_write(REG_FRAME_COUNT, 32'h1234_5678);
    foreach (other[i]) axi_write(other[i], $urandom);
    foreach (other[i]) expect_reg(other[i], 0, 32'hFFFFFFFF, "unlisted address after a write");
    check_all_registers("after writes that change nothing");
    value = $urandom;
    axi_write(8'h1B, value);
    shadow[6] = value;
    check_all_registers("after a write to an aliased address");

    // Pass count clamping
    note("pass count");
    for (int v = 7; v >= 0; v--) begin
      axi_write(REG_PASSES, v);
      shadow[10] = clamp_passes(3'(v));
      expect_reg(REG_PASSES, shadow[10], 32'h7, $sformatf("PASSES after writing %0d", v));
    end
    axi_write(REG_PASSES, 32'hFFFF_FFF8);
    shadow[10] = 1;
    expect_reg(REG_PASSES, shadow[10], 32'h7, "PASSES after writing 0 under ones in bits 31 to 3");
    axi_write(REG_PASSES, 32'h0000_0106);
    shadow[10] = 4;
    expect_reg(REG_PASSES, shadow[10], 32'h7, "PASSES after writing 6 with bit 8 set");
    axi_write(REG_PASSES, 32'h0000_000A);
    shadow[10] = 2;
    expect_reg(REG_PASSES, shadow[10], 32'h7, "PASSES after writing 2 with bit 3 set");
    begin
      longint taken;
      axi_write_timed(REG_PASSES, 32'h0, 4'b1110, 0, 0, 0, taken);
      expect_reg(REG_PASSES, shadow[10], 32'h7, "PASSES after a write without byte 0");
      axi_write(REG_PASSES, 32'h3);
      shadow[10] = 3;
    end

    // Address and data in different cycles, slow responses
    note("split handshakes");
    for (int k = 0; k < 4; k++) begin
      longint taken;
      value = $urandom;
      axi_write_timed(8'h1C, value, 4'hF, k == 0 ? 3 : 0, k == 1 ? 4 : k == 3 ? 1 : 0, k, taken);
      shadow[7] = value;
      axi_read_timed(8'h1C, k * 2, data, r_taken);
      if (data !== value) fail($sformatf("split write: read %h, expected %h", data, value));
    end

    // Read and write of one register on one edge
    note("read and write on one edge");
    same_edge = 0;
    for (int k = 0; k < 8; k++) begin
      logic [7:0] addr;
      logic [31:0] mask;
      logic [31:0] written;
      addr = (k == 7) ? REG_PASSES : rw_regs[k % 6];
      mask = field_mask[addr >> 2];
      old = shadow[addr >> 2];
      value = (k == 7) ? 32'h7 : $urandom;
      written = (k == 7) ? 32'h4 : value;

      // Offer the read up to three edges after the write, so that some pair meets on one edge
      fork
        axi_write_timed(addr, value, 4'hF, 0, 0, 0, w_taken);
        begin
          repeat (k % 4) next_adrive();
          axi_read_timed(addr, 0, data, r_taken);
        end
      join
      shadow[addr >> 2] = written;
      if (w_taken == r_taken) begin
        same_edge++;
        if ((data & mask) !== (old & mask))
          fail($sformatf("read on the write's edge returned %h, expected the old %h", data, old));
      end else if (r_taken < w_taken) begin
        if ((data & mask) !== (old & mask)) fail("read before the write returned new data");
      end else if ((data & mask) !== (written & mask)) begin
        fail("read after the write returned old data");
      end
      expect_reg(addr, written, mask, "after the collision");
    end
    if (same_edge == 0) fail("no read and write were ever taken on one edge");

    // Commit, its pending bit, and a read on the commit's edge
    note("commit");
    fork
      axi_write_timed(REG_COMMIT, 32'h1, 4'hF, 0, 0, 0, w_taken);
      axi_read_timed(REG_COMMIT, 0, data, r_taken);
    join
    if (w_taken == r_taken && data[0] !== 1'b0) fail("COMMIT read on its own write's edge returned 1");
    commit_wait(w_taken, 8);
    fork
      axi_write_timed(REG_COMMIT, 32'h1, 4'b1110, 0, 0, 0, w_taken);
      begin
        next_adrive();
        next_adrive();
        axi_read_timed(REG_COMMIT, 0, data, r_taken);
      end
    join
    if (data[0] !== 1'b0) fail("COMMIT pending after a write without byte 0");
    axi_write(REG_COMMIT, 32'h0);
    expect_reg(REG_COMMIT, 0, 32'h1, "COMMIT after writing 0");

    // Status, write-1-to-clear and irq
    note("status and irq");
    axi_write(REG_IRQ_ENABLE, 32'h3FF);
    read_status(data, 32'h3FF);
    if (data[9:0] !== 10'b0) fail("STATUS set before any event");
    if (irq !== 1'b0) fail("irq high with STATUS clear");
    send_trigger(1'b1);
    idle_cycles(60);
    read_status(data, 32'h3FF);
    if (data[9:0] !== 10'h200) fail($sformatf("STATUS %h after an early csi_tlast, expected MALFORMED", data));
    axi_write(REG_IRQ_ENABLE, 32'h1FF);
    read_status(data, 32'h1FF);
    if (irq !== 1'b0) fail("irq high with MALFORMED not enabled");
    axi_write(REG_IRQ_ENABLE, 32'h200);
    read_status(data, 32'h200);
    axi_write(REG_STATUS, 32'h1FF);
    read_status(data, 32'h200);
    if (data[9] !== 1'b1) fail("MALFORMED cleared by writing 1 to other bits");
    axi_write(REG_STATUS, 32'h200);
    read_status(data, 32'h200);
    if (data[9:0] !== 10'b0) fail("MALFORMED not cleared by writing 1 to it");
    if (irq !== 1'b0) fail("irq high after the clear");

    // Find the aclk edge that sets MALFORMED after a trigger, from the rise of irq
    note("status event against a clear");
    next_sample();
    while (!aclk_edge_next()) next_sample();
    a_release = acycle;
    send_trigger(1'b0);
    set_edge = -1;
    repeat (200) begin
      next_sample();
      if (aclk_edge_next() && irq === 1'b1) begin
        set_edge = acycle;
        break;
      end
    end
    if (set_edge < 0) fail("MALFORMED never raised irq");
    set_delay = int'(set_edge - a_release);
    note($sformatf("MALFORMED is set %0d aclk edges after the trigger is released", set_delay));
    axi_write(REG_STATUS, 32'h200);
    read_status(data, 32'h200);

    // Measure how long an idle write takes from its first offer
    begin
      longint taken;
      next_sample();
      while (!aclk_edge_next()) next_sample();
      a_release = acycle + 3;
      axi_write_from(REG_STATUS, 32'h200, 4'hF, 0, 0, 0, a_release, taken);
      write_latency = int'(taken - a_release);
    end

    // Clear one edge before, on, and one edge after the setting edge
    for (int delta = -1; delta <= 1; delta++) begin
      longint taken;
      next_sample();
      while (!aclk_edge_next()) next_sample();
      a_release = acycle;
      send_trigger(1'b0);
      axi_write_from(REG_STATUS, 32'h200, 4'hF, 0, 0, 0, a_release + set_delay + delta - write_latency, taken);
      if (taken != a_release + set_delay + delta)
        fail($sformatf("clear taken at aclk edge %0d, not at %0d", taken, a_release + set_delay + delta));
      idle_cycles(8);
      read_status(data, 32'h200);
      if (data[9] !== (delta <= 0))
        fail($sformatf("MALFORMED is %b after a clear %0d edges from its setting edge", data[9], delta));
      axi_write(REG_STATUS, 32'h200);
    end
    read_status(data, 32'h200);
    if (data[9:0] !== 10'b0) fail("STATUS not clear at the end");

    // Nothing reached the PHY, and the counters stayed at zero
    expect_reg(REG_TG_COUNT, 0, 32'hFFFFFFFF, "TG_COUNT");
    expect_reg(REG_FRAME_COUNT, 0, 32'hFFFFFFFF, "FRAME_COUNT");
    if (phy_beats != 0) fail("PHY beats without a complete tone group");
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone

  // Wait until the PHY is inside a tone group of segment index
  task automatic wait_phy_inside(input int index, input int beat, input int limit);
    int guard;
    guard = 0;
    while (!(sb_seg == index && sb_beat >= beat)) begin
      next_sample();
      guard++;
      if (guard > limit) fail($sformatf("segment %0d never reached beat %0d at the PHY", index, beat));
    end
  endtask

  task automatic run_reset_core();
    logic [31:0] data;
    watchdog_cycles = 60000;
    load_vectors("reset_core");
    if (segments != 6) fail("reset_core needs six segments");
    first_reset();

    // Cut a frame at the PHY while the next one streams in, then keep sending its beats
    send_segments(0, 1);
    wait_phy_inside(0, 20 + $urandom_range(30), 20000);
    if (csi_index >= csi_end) note("the CSI stream had ended before the cut");
    resync_request = 2;
    while (aclk_edge_next()) next_sample();
    core_reset(4);
    wait_core_ready();
    csi_wait_done();
    send_segments(2, 2);
    wait_segment_out(2, 20000);
    check_counts_and_status(status_events, STATUS_FIELDS);
    for (int a = 0; a < 4; a++)
      expect_reg(REG_LIMIT0 + 8'(4 * a), seg_word(1, W_CONFIG + a), 32'hFFFFFFFF, "LIMIT kept through the core reset");

    // Cut again on the other clk phase and offer the next frame's first beat in the first cycle after
    send_segments(3, 4);
    wait_phy_inside(3, 5 + $urandom_range(40), 20000);
    resync_request = 5;
    while (!aclk_edge_next()) next_sample();
    fork
      core_reset(5);
      begin
        idle_cycles(3);
        csi_abort = 1'b1;
      end
    join
    to_sample();
    csi_release(seg_word(5, W_CSI_START), seg_word(5, W_CSI_COUNT));
    while (csi_index <= seg_word(5, W_CSI_START)) next_sample();
    if (csi_take_edge[seg_word(5, W_CSI_START)] != core_r + 5)
      fail($sformatf("frame start offered from edge R+1 taken at edge %0d, R is %0d",
                     csi_take_edge[seg_word(5, W_CSI_START)], core_r));
    wait_segment_out(5, 20000);
    check_counts_and_status(status_events, STATUS_FIELDS);
  endtask

  // ---------------------------------------------------------------------------
  // Register reset alone

  task automatic run_reset_axi();
    logic [31:0] data;
    longint taken;
    watchdog_cycles = 60000;
    load_vectors("reset_axi");
    if (segments != 2) fail("reset_axi needs two segments");
    first_reset();

    // Finish one frame so that FRAME_DONE raises irq
    send_segments(0, 0);
    wait_segment_out(0, 20000);
    axi_write(REG_IRQ_ENABLE, 32'h100);
    read_status(data, 32'h100);
    if (irq !== 1'b1) fail("irq low with FRAME_DONE set and enabled");

    // Cut a write that waits for its response, in mid-traffic
    send_segments(1, 1);
    wait_phy_inside(1, 10, 20000);
    fork
      axi_write_timed(REG_LIMIT0 + 8'h4, 32'h1357_9BDF, 4'hF, 0, 0, 1000, taken);
      begin
        idle_cycles(6);
        axi_reset(4);
      end
    join
    if (taken < 0) fail("the write before the register reset was not taken");
    status_events = '0;

    // Offer a write in the first cycle after the reset
    axi_write_from(REG_LIMIT0 + 8'h8, 32'h2468_ACE0, 4'hF, 0, 0, 0, axi_r + 1, taken);
    if (taken != axi_r + 5) fail($sformatf("write offered from aclk edge R+1 taken at %0d, R is %0d", taken, axi_r));
    if (irq !== 1'b0) fail("irq high after the register reset");
    expect_reg(REG_LIMIT0 + 8'h4, LIMIT_RESET, 32'hFFFFFFFF, "LIMIT1 after the register reset");
    expect_reg(REG_LIMIT0 + 8'h8, 32'h2468_ACE0, 32'hFFFFFFFF, "LIMIT2 written after the register reset");
    expect_reg(REG_LIMIT0, LIMIT_RESET, 32'hFFFFFFFF, "LIMIT0 after the register reset");
    expect_reg(REG_AP_MASK, AP_MASK_RESET, 32'hF, "AP_MASK after the register reset");
    expect_reg(REG_USER_MAP, USER_MAP_RESET, 32'hFFFFFFFF, "USER_MAP after the register reset");
    expect_reg(REG_PASSES, PASSES_RESET, 32'h7, "PASSES after the register reset");
    expect_reg(REG_IRQ_ENABLE, 0, STATUS_FIELDS, "IRQ_ENABLE after the register reset");

    // Cut a read that waits for its data, then offer a read in the first cycle after
    fork
      axi_read_timed(REG_ID, 1000, data, taken);
      begin
        idle_cycles(6);
        axi_reset(4);
      end
    join
    if (taken >= 0) fail("the read cut by the register reset gave data");
    status_events = '0;
    axi_read_timed(REG_ID, 0, data, taken);
    if (taken != axi_r + 5) fail($sformatf("read offered from aclk edge R+1 taken at %0d, R is %0d", taken, axi_r));
    if (data !== ID_VALUE) fail("ID wrong after the register reset");
    expect_reg(REG_STATUS, 0, STATUS_FIELDS, "STATUS after the register reset");
    wait_phy_done(30000);
    check_counts_and_status(status_events, STATUS_FIELDS);
  endtask

  // ---------------------------------------------------------------------------
  // Both resets

  task automatic run_reset_both();
    logic [31:0] data;
    longint taken;
    int resets_before;
    watchdog_cycles = 60000;
    load_vectors("reset_both");
    if (segments != 4) fail("reset_both needs four segments");
    first_reset();

    // Both on one edge, in mid-traffic, with accesses offered in the first cycle after
    send_segments(0, 1);
    wait_phy_inside(0, 30, 20000);
    resync_request = 2;
    resets_before = core_resets;
    while (aclk_edge_next()) next_sample();
    fork
      core_reset(4);
      axi_reset(4);
      begin
        idle_cycles(3);
        csi_abort = 1'b1;
      end
      begin
        wait (core_resets > resets_before && core_r != NEVER);
        to_sample();
        csi_release(seg_word(2, W_CSI_START), seg_word(2, W_CSI_COUNT));
      end
    join
    if (core_e != 2 * axi_e) fail("resets not on one edge");
    status_events = '0;
    axi_write_from(REG_IRQ_ENABLE, 32'h100, 4'hF, 0, 0, 0, axi_r + 1, taken);
    if (taken != axi_r + 5) fail($sformatf("write offered from aclk edge R+1 taken at %0d, R is %0d", taken, axi_r));
    while (csi_index <= seg_word(2, W_CSI_START)) next_sample();
    if (csi_take_edge[seg_word(2, W_CSI_START)] != core_r + 5) fail("frame start not taken at R+5");
    expect_reg(REG_LIMIT0, LIMIT_RESET, 32'hFFFFFFFF, "LIMIT0 after both resets");
    wait_segment_out(2, 20000);
    read_status(data, 32'h100);

    // Overlapping: the core reset starts first and ends first, after a commit that must not survive it
    write_config(3, 1'b1);
    commit(taken);
    resync_request = 3;
    fork
      core_reset(6);
      begin
        repeat (3) next_drive();
        axi_reset(5);
      end
    join
    status_events = '0;
    wait_core_ready();
    wait_axi_ready();
    expect_reg(REG_IRQ_ENABLE, 0, STATUS_FIELDS, "IRQ_ENABLE after both resets");
    expect_reg(REG_TG_COUNT, 0, 32'hFFFFFFFF, "TG_COUNT after both resets");
    send_segments(3, 3);
    wait_phy_done(20000);
    check_counts_and_status(status_events, STATUS_FIELDS);
  endtask

  // ---------------------------------------------------------------------------
  // Resets at every cycle of the commit crossing

  task automatic run_reset_commit();
    int core_trials;
    int axi_trials;
    int core_offsets [];
    int axi_offsets [];
    int core_plan [15] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 14, 17, 20};
    int inside_trials;
    int inside_length [12] = '{4, 4, 4, 4, 7, 7, 7, 12, 12, 12, 7, 4};
    int inside_offset [12] = '{0, 1, 2, 3, 0, 3, 6, 0, 5, 11, 0, 0};
    int read_latency;
    logic [31:0] data;
    longint taken;
    longint written;
    longint planned;
    longint start;
    longint reset_edge;
    int write_latency;
    int index;
    watchdog_cycles = 60000;
    load_vectors("reset_commit");
    core_trials = seg_mem[24];
    axi_trials = seg_mem[25];
    inside_trials = seg_mem[26];
    if (core_trials != 15 || inside_trials != 12 || core_trials + axi_trials + inside_trials != segments)
      fail("reset_commit segment counts disagree");
    first_reset();

    // Measure how long an idle write takes from its first offer, to place resets on the commit's edge
    next_sample();
    while (!aclk_edge_next()) next_sample();
    start = acycle + 3;
    axi_write_from(8'h04, 32'h0, 4'hF, 0, 0, 0, start, written);
    write_latency = int'(written - start);

    // Core reset at a planned offset in clk edges from the commit write
    core_offsets = new[core_trials];
    for (int t = 0; t < core_trials; t++) begin
      index = t;
      write_config(index, 1'b0);
      resync_request = index;
      start = acycle + 6;
      planned = start + write_latency;
      reset_edge = 2 * planned + core_plan[t];
      fork
        axi_write_from(REG_COMMIT, 32'h1, 4'hF, 0, 0, 0, start, written);
        begin
          while (cycle + 1 < reset_edge - 1) next_sample();
          core_reset(4);
        end
      join
      if (written != planned) fail($sformatf("commit taken at aclk edge %0d, planned %0d", written, planned));
      core_offsets[t] = int'(core_e - 2 * written);
      wait_core_ready();
      commit_wait(written, 1000);
      csi_release(seg_word(index, W_CSI_START), seg_word(index, W_CSI_COUNT));
      wait_segment_out(index, 20000);
    end
    check_switch("core reset against commit", 0, core_trials, core_offsets, 1'b0, 18);
    for (int t = 0; t < core_trials; t++)
      if (core_offsets[t] <= 0 && seg_choice[t] != 1)
        fail($sformatf("a commit pending when the core reset began (offset %0d) was not carried out after it",
                       core_offsets[t]));

    // Register reset at a planned offset in aclk edges from the commit write, from a write taken on
    // edge E + 1 onwards
    axi_offsets = new[axi_trials];
    for (int t = 0; t < axi_trials; t++) begin
      index = core_trials + t;
      write_config(index, 1'b1);
      commit(written);
      write_config(index, 1'b0);
      start = acycle + 6;
      planned = start + write_latency;
      reset_edge = planned + t - 1;
      fork
        axi_write_from(REG_COMMIT, 32'h1, 4'hF, 0, 0, 0, start, written);
        begin
          while (!(aclk_edge_next() && acycle + 1 >= reset_edge - 1)) next_sample();
          axi_reset(4);
        end
      join
      if (written != planned) fail($sformatf("commit taken at aclk edge %0d, planned %0d", written, planned));
      axi_offsets[t] = int'(axi_e - written);
      status_events = '0;
      wait_axi_ready();
      expect_reg(REG_COMMIT, 0, 32'h1, "COMMIT after the register reset");
      csi_release(seg_word(index, W_CSI_START), seg_word(index, W_CSI_COUNT));
      wait_segment_out(index, 20000);
    end
    check_switch("register reset against commit", core_trials, axi_trials, axi_offsets, 1'b1, 9);
    for (int t = 0; t < axi_trials; t++)
      if (axi_offsets[t] <= 0 && seg_choice[core_trials + t] != 2)
        fail($sformatf("a commit written on the register reset's first edges (offset %0d) was not lost",
                       axi_offsets[t]));

    // Measure how long an idle read takes from its first offer
    next_sample();
    while (!aclk_edge_next()) next_sample();
    start = acycle + 3;
    axi_read_from(REG_ID, start, data, taken);
    read_latency = int'(taken - start);

    // Commit written while the core reset alone is low, on its first edges, in its middle and on its
    // last low edge, at the minimum length and longer. The even trials offer the next frame from the
    // first cycle after the reset, the others once COMMIT reads 0. Trial 10 also reads COMMIT in the
    // first cycle after the reset, and trial 11 writes COMMIT in that cycle with no commit pending.
    for (int t = 0; t < inside_trials; t++) begin
      index = core_trials + axi_trials + t;
      write_config(index, 1'b0);
      resync_request = index;
      start = acycle + 12;
      planned = start + write_latency;
      reset_edge = t < 11 ? 2 * planned - inside_offset[t] : 2 * planned + 1;
      fork
        if (t < 11) begin
          axi_write_from(REG_COMMIT, 32'h1, 4'hF, 0, 0, 0, start, written);
          if (t == 10) begin
            wait (core_r != NEVER);
            axi_read_from(REG_COMMIT, (core_r + 1) / 2, data, taken);
            if (2 * taken != core_r + 1 + 2 * read_latency)
              fail($sformatf("COMMIT read offered in the first cycle after the core reset taken at clk edge %0d, R is %0d",
                             2 * taken, core_r));
            if (data[0] !== 1'b1) fail("COMMIT reads 0 in the first cycle after the core reset, with a commit pending");
          end
          commit_wait_core(written);
        end
        begin
          while (cycle + 1 < reset_edge - 1) next_sample();
          core_reset(inside_length[t]);
          if (t < 10 && t % 2 == 0) begin
            to_sample();
            csi_release(seg_word(index, W_CSI_START), seg_word(index, W_CSI_COUNT));
            while (csi_index <= seg_word(index, W_CSI_START)) next_sample();
            if (csi_take_edge[seg_word(index, W_CSI_START)] != core_r + 5)
              fail($sformatf("frame start offered from edge R+1 taken at edge %0d, R is %0d",
                             csi_take_edge[seg_word(index, W_CSI_START)], core_r));
          end
        end
      join
      if (t < 11) begin
        if (written != planned) fail($sformatf("commit taken at aclk edge %0d, planned %0d", written, planned));
        if (2 * written < core_e || 2 * written >= core_r)
          fail($sformatf("commit taken at clk edge %0d, outside the core reset from E %0d to R %0d", 2 * written,
                         core_e, core_r));
        note($sformatf("commit written at clk edge E+%0d of a core reset of %0d edges", 2 * written - core_e,
                       core_r - core_e));
      end else begin
        axi_write_from(REG_COMMIT, 32'h1, 4'hF, 0, 0, 0, (core_r + 1) / 2, written);
        if (2 * written != core_r + 1 + 2 * write_latency)
          fail($sformatf("COMMIT write offered in the first cycle after the core reset taken at clk edge %0d, R is %0d",
                         2 * written, core_r));
        commit_wait(written, 8);
      end
      wait_core_ready();
      if (!(t < 10 && t % 2 == 0)) csi_release(seg_word(index, W_CSI_START), seg_word(index, W_CSI_COUNT));
      wait_segment_out(index, 20000);
      if (seg_choice[index] != 1)
        fail($sformatf("the frame after a core reset of %0d edges did not take the set committed in trial %0d",
                       core_r - core_e, t));
    end
    check_counts_and_status(status_events, STATUS_FIELDS);
  endtask

  // Poll COMMIT after a write taken inside a core reset. It reads 1 up to the edge that ends the
  // reset and 0 from eight aclk cycles after clk edge R + 5.
  task automatic commit_wait_core(input longint written);
    logic [31:0] data;
    longint taken;
    do begin
      axi_read_timed(REG_COMMIT, 0, data, taken);
      if (taken < 0) fail("COMMIT read cut by a reset");
      if (data[0] !== 1'b1 && 2 * taken <= core_r)
        fail($sformatf("COMMIT reads 0 at clk edge %0d, before the core reset ends (R %0d)", 2 * taken, core_r));
      if (data[0] === 1'b1 && 2 * taken > core_r + 5 + 16)
        fail($sformatf("COMMIT still pending at clk edge %0d, R is %0d", 2 * taken, core_r));
    end while (data[0] === 1'b1);
    note($sformatf("COMMIT read 0 at clk edge R+%0d", 2 * taken - core_r));
  endtask

  // Read whose address is first offered for aclk edge start
  task automatic axi_read_from(input logic [7:0] addr, input longint start, output logic [31:0] data,
                               output longint taken);
    int n;
    do begin
      next_adrive();
      axil_arvalid = 1'b0;
    end while (acycle + 1 < start);
    n = 0;
    while (1) begin
      if (n > 0) next_adrive();
      axil_arvalid = 1'b1;
      axil_araddr = addr;
      axil_rready = 1'b0;
      to_sample();
      n++;
      if (axil_arready) break;
      if (n > 200) fail($sformatf("read of %h not taken", addr));
    end
    taken = acycle + 1;
    n = 0;
    do begin
      next_adrive();
      axil_arvalid = 1'b0;
      axil_araddr = 8'($urandom);
      axil_rready = 1'b1;
      to_sample();
      n++;
      if (n > 200) fail($sformatf("no read data for %h", addr));
    end while (!axil_rvalid);
    data = axil_rdata;
  endtask

  // ---------------------------------------------------------------------------
  // Frames longer than a buffer

  // Check that the last PHY beat of a segment follows its last CSI beat within one QR pair, one
  // scaler job and the beats of the frame's last buffer, which holds tone_groups
  task automatic check_tail(input int index, input int tone_groups, input string what);
    longint tail;
    longint bound;
    tail = phy_last_take - csi_last_take;
    bound = 2 * 256 + (64 + 32 * seg_word(index, W_CONFIG + 6)) + TG_BEATS * tone_groups + 128;
    note($sformatf("%s: last PHY beat %0d cycles after the last CSI beat, bound %0d", what, tail, bound));
    if (tail > bound) fail($sformatf("%s left %0d cycles after its last CSI beat, bound %0d", what, tail, bound));
  endtask

  task automatic run_long_frames();
    logic [31:0] data;
    longint written;
    longint beats_before;
    int start;
    int tone_groups;
    watchdog_cycles = 80000;
    load_vectors("long_frames");
    if (segments != 4) fail("long_frames needs four segments");
    first_reset();
    phy_mode = 0;

    // Send 40 tone groups below the QR array's rate and then nothing. The first buffer drains while
    // the last eight stream in, and the end of the frame must close the partial buffer.
    tone_groups = seg_word(0, W_PHY_COUNT) / TG_BEATS;
    csi_gap_pct = 88;
    send_segments(0, 0);
    while (tg_since_reset < 32) next_sample();
    idle_cycles(16);
    expect_reg(REG_FRAME_COUNT, 0, 32'hFFFFFFFF, "FRAME_COUNT before the last tone group has left");
    expect_reg(REG_STATUS, 0, 32'h1 << BIT_FRAME_DONE, "FRAME_DONE before the last tone group has left");
    wait_segment_out(0, 60000);
    check_tail(0, tone_groups - 32, "frame with a partial last buffer");
    check_counts_and_status(status_events, STATUS_FIELDS);

    // Stall for 3,200 cycles after tone group 10 of the next frame, with csi_tuser[1] still to come.
    // The buffer is open, so none of its tone groups may leave until the frame has ended.
    csi_gap_pct = 0;
    commit_config(1);
    start = seg_word(1, W_CSI_START);
    beats_before = phy_beats;
    csi_release(start, 11 * TG_BEATS);
    csi_wait_done();
    note("CSI stalled after tone group 10");
    repeat (3200) begin
      next_sample();
      if (phy_beats != beats_before) fail("a PHY beat left an open buffer during the CSI stall");
    end
    csi_release(start + 11 * TG_BEATS, seg_word(1, W_CSI_COUNT) - 11 * TG_BEATS);
    wait_segment_out(1, 60000);
    check_counts_and_status(status_events, STATUS_FIELDS);

    // Commit another set while tone group 10 of a two-buffer frame streams in. The whole frame,
    // its second buffer too, keeps the set of its first beat, and the next frame takes the new one.
    commit_config(2);
    start = seg_word(2, W_CSI_START);
    csi_release(start, seg_word(2, W_CSI_COUNT));
    while (csi_index < start + 10 * TG_BEATS) next_sample();
    write_config(3, 1'b0);
    commit(written);
    note($sformatf("committed at CSI beat %0d of the frame", csi_index - start));
    if (csi_index >= start + 32 * TG_BEATS) fail("the commit completed after the frame had opened its second buffer");
    send_segments(3, 3);
    wait_phy_done(60000);
    check_counts_and_status(status_events, STATUS_FIELDS);
  endtask

  // ---------------------------------------------------------------------------
  // Frame of 1,000 tone groups at full CSI and PHY rate

  task automatic run_long_frame();
    longint cycles;
    int tone_groups;
    watchdog_cycles = 300000;
    load_vectors("long_frame");
    first_reset();
    phy_mode = 0;
    csi_gap_pct = 0;
    send_segments(0, segments - 1);
    wait_phy_done(300000);
    tone_groups = tg_since_reset;
    cycles = phy_last_take - csi_first_edge;
    $display("FIGURE long_frame_cycles %0d", cycles);
    $display("FIGURE long_frame_tone_groups %0d", tone_groups);

    // Give the rate between the ends of the first and the last full buffer, and the slowest buffer
    begin
      longint slowest;
      int last_full;
      slowest = 0;
      last_full = (tone_groups / 32) * 32 - 1;
      for (int b = 63; b <= last_full; b += 32)
        if (tg_done_edge[b] - tg_done_edge[b - 32] > slowest) slowest = tg_done_edge[b] - tg_done_edge[b - 32];
      $display("FIGURE long_frame_cycles_per_precoder %0d",
               (tg_done_edge[last_full] - tg_done_edge[31] + last_full - 32) / (last_full - 31));
      note($sformatf("slowest buffer of 32 tone groups took %0d cycles", slowest));
    end
    note($sformatf("%0d tone groups from the first CSI beat to the last PHY beat in %0d cycles, %.1f us at %.3f ns",
                   tone_groups, cycles, cycles * period_ns / 1000.0, period_ns));
    if (tone_groups != 1000) fail($sformatf("the long frame sent %0d tone groups, not 1,000", tone_groups));

    // 180 us at 1.44 GHz
    if (cycles >= 259200) fail($sformatf("the 1,000-tone-group frame took %0d cycles, 180 us or more", cycles));
    check_counts_and_status(status_events, STATUS_FIELDS);
  endtask
