// Jasper-JTP port testbench

module jtp_ports_tb;

  localparam int TG_BEATS  = 64;
  localparam int CSI_DEPTH = 16384;
  localparam int PHY_DEPTH = 16384;
  localparam int CHANNELS  = 4;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // Register offsets
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_COMMIT      = 8'h08;
  localparam logic [7:0] REG_LIMIT0      = 8'h10;
  localparam logic [7:0] REG_AP_MASK     = 8'h20;
  localparam logic [7:0] REG_USER_MAP    = 8'h24;
  localparam logic [7:0] REG_PASSES      = 8'h28;
  localparam logic [7:0] REG_STATUS      = 8'h30;
  localparam logic [7:0] REG_IRQ_ENABLE  = 8'h34;
  localparam logic [7:0] REG_TG_COUNT    = 8'h38;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h3C;

  // Reset values and fields
  localparam logic [31:0] ID_VALUE       = 32'h4A545001;
  localparam logic [31:0] LIMIT_RESET    = 32'h04000000;
  localparam logic [31:0] AP_MASK_RESET  = 32'h0000000F;
  localparam logic [31:0] USER_MAP_RESET = 32'hFFFAC688;
  localparam logic [31:0] PASSES_RESET   = 32'd4;
  localparam logic [31:0] STATUS_FIELDS  = 32'h000003FF;
  localparam logic [31:0] FRAME_DONE     = 32'h00000100;

  // Clocks, resets and ports. rst_n is low from power-up, so the first clk edge resets the core.
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b1;
  wire         irq;
  logic        csi_tvalid = 1'b0;
  wire         csi_tready;
  logic [63:0] csi_tdata = '0;
  logic        csi_tlast = 1'b0;
  logic [1:0]  csi_tuser = '0;
  wire         phy_valid;
  logic        phy_ready = 1'b0;
  wire  [63:0] phy_data;
  wire         phy_first;
  wire         phy_last;
  logic        axil_awvalid = 1'b0;
  wire         axil_awready;
  logic [7:0]  axil_awaddr = '0;
  logic        axil_wvalid = 1'b0;
  wire         axil_wready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  wire         axil_bvalid;
  logic        axil_bready = 1'b0;
  wire  [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  wire         axil_arready;
  logic [7:0]  axil_araddr = '0;
  wire         axil_rvalid;
  logic        axil_rready = 1'b0;
  wire  [31:0] axil_rdata;
  wire  [1:0]  axil_rresp;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  jtp_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .irq          (irq),
    .csi_tvalid   (csi_tvalid),
    .csi_tready   (csi_tready),
    .csi_tdata    (csi_tdata),
    .csi_tlast    (csi_tlast),
    .csi_tuser    (csi_tuser),
    .phy_valid    (phy_valid),
    .phy_ready    (phy_ready),
    .phy_data     (phy_data),
    .phy_first    (phy_first),
    .phy_last     (phy_last),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run options
  string test = "commit_edge";
  int unsigned seed = 1;
  real period_ns = 0.694444;
  real half_ns = 0.347222;
  real quarter_ns = 0.173611;
  longint watchdog_cycles = 20000;
  longint cycle = 0;

  // Make both clocks in one process. aclk rises with every odd clk edge, so clk edge numbers
  // serve for both domains.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
    forever begin
      #(half_ns);
      clk = 1'b1;
      cycle++;
      aclk = cycle[0];
      #(half_ns);
      clk = 1'b0;
    end
  end

  function automatic void fail(input string reason);
    $display("BENCH FAIL: %s (test %s, clk edge %0d)", reason, test, cycle);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  function automatic bit aclk_edge(input longint edge_number);
    return edge_number % 2 == 1;
  endfunction

  // Inputs change at the falling edge of clk and outputs are read a quarter period later, before
  // the rising edge (cycle + 1) that decides the handshake.
  task automatic to_sample();
    #(quarter_ns);
  endtask

  task automatic next_sample();
    @(negedge clk);
    #(quarter_ns);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) next_sample();
  endtask

  // Go to the falling edge before clk edge target, which must lie ahead
  task automatic drive_for(input longint target);
    if (target <= cycle + 1) fail($sformatf("clk edge %0d planned too late", target));
    while (cycle + 1 < target) @(negedge clk);
  endtask

  // Go to the falling edge before the first aclk edge from earliest on, at least one cycle ahead
  task automatic adrive_from(input longint earliest);
    do begin
      @(negedge clk);
    end while (cycle + 1 < earliest || !aclk_edge(cycle + 1));
  endtask

  function automatic longint aclk_from(input longint edge_number);
    return aclk_edge(edge_number) ? edge_number : edge_number + 1;
  endfunction

  task automatic wait_until(input longint edge_number);
    while (cycle + 1 < edge_number) next_sample();
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  longint core_e = 1;
  longint core_r = NEVER;
  longint axi_e = NEVER;
  longint axi_r = NEVER;

  function automatic bit core_refusing(input longint edge_number);
    return edge_number >= core_e + 2 && (core_r == NEVER || edge_number <= core_r + 4);
  endfunction

  // Release the power-up core reset and apply the register reset at the given clk edges
  task automatic power_up_resets(input longint core_last, input longint axi_first, input longint axi_last);
    if (!aclk_edge(axi_first) || !aclk_edge(axi_last)) fail("register reset planned off the aclk edges");
    fork
      begin
        drive_for(core_last + 1);
        rst_n = 1'b1;
        core_r = core_last + 1;
      end
      begin
        drive_for(axi_first);
        aresetn = 1'b0;
        axi_e = axi_first;
        drive_for(axi_last + 2);
        aresetn = 1'b1;
        axi_r = axi_last + 2;
      end
    join
    note($sformatf("rst_n sampled low at clk edges %0d to %0d, aresetn at the aclk edges on clk edges %0d to %0d",
                   core_e, core_r - 1, axi_e, axi_r - 2));
  endtask

  task automatic core_reset_at(input longint first, input int edges);
    drive_for(first);
    rst_n = 1'b0;
    core_e = first;
    core_r = NEVER;
    drive_for(first + edges);
    rst_n = 1'b1;
    core_r = first + edges;
  endtask

  // Wait for edge R + 5 of both resets, counted in aclk edges for the register reset
  task automatic wait_ports_ready();
    wait_until(core_r + 5);
    wait_until(axi_r + 10);
  endtask

  // ---------------------------------------------------------------------------
  // CSI driver

  logic [66:0] csi_beat [CSI_DEPTH];
  longint csi_at [CSI_DEPTH];
  int csi_gap [CSI_DEPTH];
  longint csi_take [CSI_DEPTH];
  int csi_index = 0;
  int csi_end = 0;
  int csi_next = 0;
  logic [63:0] channel [CHANNELS][TG_BEATS];

  function automatic logic [15:0] random_part();
    logic [15:0] value;
    value = 16'($urandom);
    return {value[15], value[15:1]};
  endfunction

  function automatic void make_channel(input int index);
    for (int b = 0; b < TG_BEATS; b++)
      channel[index][b] = {random_part(), random_part(), random_part(), random_part()};
  endfunction

  // Queue one tone group. Its first beat is offered no earlier than clk edge at, and gap idle
  // cycles after the edge that takes the beat before it.
  function automatic void put_tone_group(input int index, input bit frame_first, input bit frame_last,
                                         input longint at, input int gap);
    for (int b = 0; b < TG_BEATS; b++) begin
      csi_beat[csi_next + b] = {b == TG_BEATS - 1 && frame_last, b == 0 && frame_first, b == TG_BEATS - 1,
                                channel[index][b]};
      csi_at[csi_next + b] = b == 0 ? at : 0;
      csi_gap[csi_next + b] = b == 0 ? gap : 0;
      csi_take[csi_next + b] = -1;
    end
    csi_next += TG_BEATS;
  endfunction

  function automatic void put_frame(input int first_channel, input int tone_groups, input longint at,
                                    input int gap);
    for (int g = 0; g < tone_groups; g++)
      put_tone_group(first_channel + g, g == 0, g == tone_groups - 1, g == 0 ? at : 0, g == 0 ? gap : 0);
  endfunction

  function automatic bit csi_due();
    if (csi_index >= csi_end || cycle + 1 < csi_at[csi_index]) return 1'b0;
    return csi_index == 0 || cycle + 1 > csi_take[csi_index - 1] + csi_gap[csi_index];
  endfunction

  task automatic drive_csi();
    if (csi_due()) begin
      csi_tvalid = 1'b1;
      {csi_tuser, csi_tlast, csi_tdata} = csi_beat[csi_index];
    end else begin
      csi_tvalid = 1'b0;
      csi_tdata = {$urandom, $urandom};
      csi_tlast = 1'($urandom);
      csi_tuser = 2'($urandom);
    end
  endtask

  task automatic sample_csi();
    if (core_refusing(cycle + 1)) begin
      if (csi_tready !== 1'b0) fail("csi_tready high inside the core reset");
      return;
    end
    if (csi_tvalid && csi_tready === 1'b1) begin
      csi_take[csi_index] = cycle + 1;
      csi_index++;
    end
  endtask

  task automatic send_all();
    csi_end = csi_next;
  endtask

  // ---------------------------------------------------------------------------
  // PHY sink

  logic [65:0] phy_beat [PHY_DEPTH];
  longint phy_take [PHY_DEPTH];
  int phy_count = 0;
  int phy_mode = 0;
  longint phy_ready_edge = -1;
  int tg_beat = 0;
  bit held = 1'b0;
  logic [65:0] held_beat = '0;

  // Ready always, ready but for beat 63 of a tone group, or ready at one edge alone
  task automatic drive_phy_ready();
    case (phy_mode)
      0: phy_ready = 1'b1;
      1: phy_ready = tg_beat != TG_BEATS - 1;
      2: phy_ready = cycle + 1 == phy_ready_edge;
      default: phy_ready = 1'b0;
    endcase
  endtask

  task automatic sample_phy();
    logic [65:0] beat;
    longint coming;
    coming = cycle + 1;
    beat = {phy_first, phy_last, phy_data};
    if (coming < 3) return;
    if (core_refusing(coming)) begin
      if (phy_valid !== 1'b0) fail("phy_valid high inside the core reset");
      held = 1'b0;
      tg_beat = 0;
      return;
    end
    if ($isunknown(phy_valid)) fail("phy_valid unknown");
    if (held && !phy_valid) fail("phy_valid fell before its beat was taken");
    if (held && beat !== held_beat) fail("PHY beat changed before it was taken");
    if (phy_valid && phy_ready) begin
      if ($isunknown(beat)) fail("PHY beat unknown");
      if (phy_last !== (tg_beat == TG_BEATS - 1)) fail($sformatf("phy_last %b on beat %0d of a tone group", phy_last, tg_beat));
      if (phy_count >= PHY_DEPTH) fail("more PHY beats than the bench can hold");
      phy_beat[phy_count] = beat;
      phy_take[phy_count] = coming;
      phy_count++;
      tg_beat = (tg_beat + 1) % TG_BEATS;
    end
    held = phy_valid && !phy_ready;
    held_beat = beat;
  endtask

  task automatic wait_phy(input int count, input int limit);
    int guard;
    guard = 0;
    while (phy_count < count) begin
      next_sample();
      guard++;
      if (guard > limit) fail($sformatf("%0d PHY beats taken, %0d expected", phy_count, count));
    end
  endtask

  // Per-cycle drivers and monitors
  always @(negedge clk) begin
    drive_csi();
    drive_phy_ready();
    #(quarter_ns);
    if (cycle > watchdog_cycles) fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    sample_csi();
    sample_phy();
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  int write_latency = 0;
  int read_latency = 0;

  // Write offered from the first aclk edge at or after clk edge start; taken is its clk edge
  task automatic axi_write_at(input logic [7:0] addr, input logic [31:0] data, input longint start,
                              output longint taken);
    bit aw_done;
    bit w_done;
    int n;
    aw_done = 1'b0;
    w_done = 1'b0;
    n = 0;
    adrive_from(start);
    while (1) begin
      axil_awvalid = !aw_done;
      axil_awaddr = addr;
      axil_wvalid = !w_done;
      axil_wdata = data;
      axil_wstrb = 4'hF;
      axil_bready = 1'b0;
      to_sample();
      if (axil_awvalid && axil_awready === 1'b1) aw_done = 1'b1;
      if (axil_wvalid && axil_wready === 1'b1) w_done = 1'b1;
      if (aw_done && w_done) break;
      n++;
      if (n > 100) fail($sformatf("write to %h not taken", addr));
      adrive_from(0);
    end
    taken = cycle + 1;
    n = 0;
    do begin
      adrive_from(0);
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_bready = 1'b1;
      to_sample();
      n++;
      if (n > 100) fail($sformatf("no write response for %h", addr));
    end while (axil_bvalid !== 1'b1);
  endtask

  task automatic axi_read_at(input logic [7:0] addr, input longint start, output logic [31:0] data,
                             output longint taken);
    int n;
    n = 0;
    adrive_from(start);
    while (1) begin
      axil_arvalid = 1'b1;
      axil_araddr = addr;
      axil_rready = 1'b0;
      to_sample();
      if (axil_arready === 1'b1) break;
      n++;
      if (n > 100) fail($sformatf("read of %h not taken", addr));
      adrive_from(0);
    end
    taken = cycle + 1;
    n = 0;
    do begin
      adrive_from(0);
      axil_arvalid = 1'b0;
      axil_rready = 1'b1;
      to_sample();
      n++;
      if (n > 100) fail($sformatf("no read data for %h", addr));
    end while (axil_rvalid !== 1'b1);
    data = axil_rdata;
  endtask

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data);
    longint taken;
    axi_write_at(addr, data, 0, taken);
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data);
    longint taken;
    axi_read_at(addr, 0, data, taken);
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", what, data, value, mask));
  endtask

  // Poll COMMIT after a write taken at clk edge written until it reads 0; gives that read's edge
  task automatic commit_wait(input longint written, output longint done);
    logic [31:0] data;
    longint taken;
    do begin
      axi_read_at(REG_COMMIT, 0, data, taken);
      if (data[0] !== 1'b0 && taken > written + 16)
        fail($sformatf("COMMIT reads %b at clk edge %0d, more than eight aclk cycles after its write at %0d",
                       data[0], taken, written));
    end while (data[0] !== 1'b0);
    done = taken;
  endtask

  task automatic commit();
    longint written;
    longint done;
    axi_write_at(REG_COMMIT, 32'h1, 0, written);
    commit_wait(written, done);
  endtask

  // Measure how many clk edges an idle write and read take from their first offer
  task automatic measure_latency();
    longint start;
    longint taken;
    logic [31:0] data;
    start = aclk_from(cycle + 6);
    axi_write_at(REG_IRQ_ENABLE, 32'h0, start, taken);
    write_latency = int'(taken - start);
    start = aclk_from(cycle + 6);
    axi_read_at(REG_ID, start, data, taken);
    read_latency = int'(taken - start);
    note($sformatf("an idle write is taken %0d and a read %0d clk edges after the first offer",
                   write_latency, read_latency));
  endtask

  // ---------------------------------------------------------------------------
  // Commit against a frame start

  localparam int COMMIT_FIRST = -24;
  localparam int COMMIT_LAST = 8;
  localparam int COMMIT_TRIALS = COMMIT_LAST - COMMIT_FIRST + 1;

  logic [65:0] ref_old [TG_BEATS];
  logic [65:0] ref_new [TG_BEATS];

  // Tell which reference the tone group at PHY beat first equals: 1 the old set, 2 the new one
  function automatic int outcome(input int first);
    bit same_old;
    bit same_new;
    same_old = 1'b1;
    same_new = 1'b1;
    for (int b = 0; b < TG_BEATS; b++) begin
      same_old = same_old && phy_beat[first + b] === ref_old[b];
      same_new = same_new && phy_beat[first + b] === ref_new[b];
    end
    return same_old ? 1 : same_new ? 2 : 0;
  endfunction

  function automatic string set_name(input int choice);
    return choice == 1 ? "old" : choice == 2 ? "new" : "neither";
  endfunction

  function automatic string complete_name(input bit complete);
    return complete ? " (complete before B)" : "";
  endfunction

  function automatic string gap_name(input int gap);
    return gap == 0 ? "B directly after A" : "one idle cycle between A and B";
  endfunction

  function automatic logic [31:0] user_map(input int shift);
    logic [31:0] value;
    value = 32'hFF00_0000;
    for (int j = 0; j < 8; j++) value[3 * j +: 3] = 3'((j + shift) % 8);
    return value;
  endfunction

  task automatic run_commit_edge();
    logic [31:0] old_map;
    logic [31:0] new_map;
    logic [31:0] data;
    longint start;
    longint first_b;
    longint planned;
    longint check_edge;
    longint written;
    longint check_taken;
    longint done;
    int lead [2][2];
    int index;
    int base;
    int choice_a;
    int choice_b;
    int offset;
    int tries;
    int outcome_b [2][COMMIT_TRIALS];
    bit done_before [2][COMMIT_TRIALS];
    watchdog_cycles = 400000;
    power_up_resets(4, 3, 9);
    wait_ports_ready();
    measure_latency();
    old_map = USER_MAP_RESET;
    new_map = user_map(3);
    make_channel(0);

    // Record the weights of one channel under the old and the new user map
    for (int pass = 0; pass < 2; pass++) begin
      axi_write(REG_USER_MAP, pass == 0 ? old_map : new_map);
      commit();
      base = phy_count;
      put_frame(0, 1, 0, 0);
      send_all();
      wait_phy(base + TG_BEATS, 20000);
      for (int b = 0; b < TG_BEATS; b++)
        if (pass == 0) ref_old[b] = phy_beat[base + b];
        else ref_new[b] = phy_beat[base + b];
    end
    if (outcome(phy_count - TG_BEATS) != 2)
      fail("the old and the new user map give the same weights, so the trials cannot tell them apart");
    note($sformatf("reference frames recorded with USER_MAP %h and %h", old_map, new_map));

    // Measure the clk edges from frame A's first offer to the edge that takes B's first beat. The
    // ingest holds csi_tready low for a few cycles inside a tone group, so this is more than 64.
    for (int gap = 0; gap < 2; gap++) begin
      for (int phase = 0; phase < 2; phase++) begin
        base = phy_count;
        index = csi_next;
        start = cycle + 40;
        if (start % 2 != phase) start++;
        put_frame(0, 1, start, 0);
        put_frame(0, 1, 0, gap);
        send_all();
        wait_phy(base + 2 * TG_BEATS, 20000);
        lead[gap][phase] = int'(csi_take[index + TG_BEATS] - start);
        if (csi_take[index + TG_BEATS] != csi_take[index + TG_BEATS - 1] + 1 + gap)
          fail($sformatf("frame B's first beat taken at clk edge %0d, %0d after A's last", csi_take[index + TG_BEATS],
                         csi_take[index + TG_BEATS] - csi_take[index + TG_BEATS - 1]));
      end
      note($sformatf("with %0d idle cycles between the frames, B's first beat is taken %0d or %0d edges after A's first offer",
                     gap, lead[gap][0], lead[gap][1]));
    end

    // Send frame A, then frame B directly or after one idle cycle, and write COMMIT at an offset
    // from the edge that takes B's first beat. Read COMMIT on the last aclk edge up to that beat.
    for (int gap = 0; gap < 2; gap++) begin
      for (int t = 0; t < COMMIT_TRIALS; t++) begin
        offset = COMMIT_FIRST + t;
        axi_write(REG_USER_MAP, old_map);
        commit();
        axi_write(REG_USER_MAP, new_map);
        base = phy_count;
        start = cycle + 80;
        tries = 0;
        while (!aclk_edge(start + lead[gap][start % 2] + offset)) begin
          start++;
          tries++;
          if (tries > 4) fail("no start of frame A puts the commit on an aclk edge");
        end
        first_b = start + lead[gap][start % 2];
        index = csi_next;
        put_frame(0, 1, start, 0);
        put_frame(0, 1, 0, gap);
        send_all();
        planned = first_b + offset;
        check_edge = aclk_edge(first_b) ? first_b : first_b - 1;
        fork
          axi_write_at(REG_COMMIT, 32'h1, planned - write_latency, written);
          axi_read_at(REG_COMMIT, check_edge - read_latency, data, check_taken);
        join
        if (written != planned) fail($sformatf("COMMIT write taken at clk edge %0d, planned %0d", written, planned));
        if (check_taken != check_edge)
          fail($sformatf("COMMIT read taken at clk edge %0d, planned %0d", check_taken, check_edge));
        done_before[gap][t] = check_taken > written && data[0] === 1'b0;
        if (done_before[gap][t]) done = check_taken;
        else commit_wait(written, done);
        wait_phy(base + 2 * TG_BEATS, 20000);
        if (csi_take[index + TG_BEATS] != first_b)
          fail($sformatf("frame B's first beat taken at clk edge %0d, expected at %0d", csi_take[index + TG_BEATS],
                         first_b));
        if (csi_take[index + TG_BEATS - 1] != first_b - 1 - gap)
          fail($sformatf("frame A's last beat taken at clk edge %0d, expected at %0d", csi_take[index + TG_BEATS - 1],
                         first_b - 1 - gap));
        choice_a = outcome(base);
        choice_b = outcome(base + TG_BEATS);
        note($sformatf("gap %0d, COMMIT taken at edge %0d from B's first beat and read 0 at %0d%s: frame A %s, frame B %s",
                       gap, offset, done - first_b, complete_name(done_before[gap][t]), set_name(choice_a),
                       set_name(choice_b)));
        if (choice_a != 1)
          fail($sformatf("frame A took the %s set from a COMMIT taken %0d edges after its first beat",
                         set_name(choice_a), planned - csi_take[index]));
        if (choice_b == 0) fail("frame B matches neither reference");
        outcome_b[gap][t] = choice_b;
      end
    end

    // Judge each sweep: never the new set from a commit taken at or after B's first beat, always
    // from one that had completed before it, and one switch between them
    for (int gap = 0; gap < 2; gap++) begin
      int completed;
      completed = 0;
      for (int t = 0; t < COMMIT_TRIALS; t++) begin
        offset = COMMIT_FIRST + t;
        if (offset >= 0 && outcome_b[gap][t] != 1)
          fail($sformatf("a COMMIT taken at clk edge %0d from frame B's first beat reached frame B (%s)", offset,
                         gap_name(gap)));
        if (done_before[gap][t]) begin
          completed++;
          if (outcome_b[gap][t] != 2)
            fail($sformatf("a COMMIT taken at clk edge %0d from frame B's first beat and complete before it did not reach frame B (%s)",
                           offset, gap_name(gap)));
        end
        if (t > 0 && outcome_b[gap][t - 1] == 1 && outcome_b[gap][t] == 2)
          fail($sformatf("frame B took the old set from a COMMIT at edge %0d and the new one from a COMMIT at %0d (%s)",
                         offset - 1, offset, gap_name(gap)));
      end
      if (completed == 0) fail($sformatf("no COMMIT completed before frame B's first beat (%s)", gap_name(gap)));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Both resets from a random power-up state, without a commit

  task automatic send_power_frames(output int first);
    first = phy_count;
    put_frame(0, 1, 0, 0);
    put_frame(1, 2, 0, 0);
    put_frame(3, 1, 0, 0);
    send_all();
    wait_phy(first + 4 * TG_BEATS, 40000);
  endtask

  task automatic run_power_up();
    int first_pass;
    int second_pass;
    logic [65:0] got;
    logic [65:0] expected;
    watchdog_cycles = 40000;
    power_up_resets(4, 35, 41);
    wait_ports_ready();

    // Read every register
    expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, "ID");
    expect_reg(REG_COMMIT, 32'h0, 32'h1, "COMMIT");
    for (int a = 0; a < 4; a++)
      expect_reg(REG_LIMIT0 + 8'(4 * a), LIMIT_RESET, 32'hFFFFFFFF, $sformatf("LIMIT%0d", a));
    expect_reg(REG_AP_MASK, AP_MASK_RESET, 32'hF, "AP_MASK");
    expect_reg(REG_USER_MAP, USER_MAP_RESET, 32'hFFFFFFFF, "USER_MAP");
    expect_reg(REG_PASSES, PASSES_RESET, 32'h7, "PASSES");
    expect_reg(REG_STATUS, 32'h0, STATUS_FIELDS, "STATUS");
    expect_reg(REG_IRQ_ENABLE, 32'h0, STATUS_FIELDS, "IRQ_ENABLE");
    expect_reg(REG_TG_COUNT, 32'h0, 32'hFFFFFFFF, "TG_COUNT");
    expect_reg(REG_FRAME_COUNT, 32'h0, 32'hFFFFFFFF, "FRAME_COUNT");
    note("every register reads its reset value");

    // Send frames with no commit, then again after committing the reset values
    for (int c = 0; c < CHANNELS; c++) make_channel(c);
    send_power_frames(first_pass);
    note("three frames sent with no commit");
    for (int a = 0; a < 4; a++) axi_write(REG_LIMIT0 + 8'(4 * a), LIMIT_RESET);
    axi_write(REG_AP_MASK, AP_MASK_RESET);
    axi_write(REG_USER_MAP, USER_MAP_RESET);
    axi_write(REG_PASSES, PASSES_RESET);
    commit();
    send_power_frames(second_pass);
    note("the same frames sent after committing the reset values");
    for (int b = 0; b < 4 * TG_BEATS; b++) begin
      got = phy_beat[first_pass + b];
      expected = phy_beat[second_pass + b];
      if (got !== expected)
        fail($sformatf("PHY beat %0d after both resets is %h (first %b, last %b), and %h (first %b, last %b) after committing the reset values",
                       b, got[63:0], got[65], got[64], expected[63:0], expected[65], expected[64]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Last PHY beat of a frame at a core reset

  task automatic run_reset_last_beat();
    bit take_last [4] = '{1'b1, 1'b1, 1'b0, 1'b0};
    bit on_aclk [4] = '{1'b1, 1'b0, 1'b1, 1'b0};
    logic [31:0] data;
    string case_name;
    string first_miss;
    longint first_e;
    int first;
    int guard;
    int misses;
    watchdog_cycles = 20000;
    power_up_resets(4, 3, 9);
    wait_ports_ready();
    make_channel(0);
    misses = 0;
    for (int t = 0; t < 4; t++) begin
      axi_write(REG_STATUS, STATUS_FIELDS);
      expect_reg(REG_STATUS, 32'h0, FRAME_DONE, "FRAME_DONE before the frame");

      // Hold beat 63 of a one-tone-group frame
      phy_mode = 1;
      first = phy_count;
      put_frame(0, 1, 0, 0);
      send_all();
      guard = 0;
      while (!(phy_count == first + TG_BEATS - 1 && held)) begin
        next_sample();
        guard++;
        if (guard > 20000) fail("beat 63 never offered");
      end
      idle_cycles(24);
      expect_reg(REG_STATUS, 32'h0, FRAME_DONE, "FRAME_DONE while beat 63 waits");

      // Reset the core with phy_ready high at edge E + 1 alone, or never
      first_e = cycle + 8;
      if (aclk_edge(first_e) != on_aclk[t]) first_e++;
      phy_ready_edge = take_last[t] ? first_e + 1 : -1;
      phy_mode = 2;
      core_reset_at(first_e, 4);
      wait_until(first_e + 48);
      phy_mode = 0;
      if (take_last[t] && !(phy_count == first + TG_BEATS && phy_take[phy_count - 1] == first_e + 1))
        fail("beat 63 was not taken at edge E + 1 with phy_ready high");
      if (!take_last[t] && phy_count != first + TG_BEATS - 1) fail("beat 63 taken with phy_ready low");

      axi_read(REG_STATUS, data);
      case_name = {take_last[t] ? "beat 63 taken" : "beat 63 not taken", " at edge E + 1, E ",
                   on_aclk[t] ? "on an aclk edge" : "between aclk edges"};
      note($sformatf("%s: STATUS %h", case_name, data));
      if (data[8] !== take_last[t]) begin
        if (misses == 0) first_miss = $sformatf("FRAME_DONE is %b after a core reset with %s", data[8], case_name);
        misses++;
      end
    end
    if (misses > 0) fail($sformatf("%s (%0d of 4 trials wrong)", first_miss, misses));
  endtask

  // ---------------------------------------------------------------------------
  // Commit across a core reset, then the register reset alone

  localparam int SET_RESET = 0;
  localparam int SET_PREVIOUS = 1;
  localparam int SET_STAGED = 2;

  logic [31:0] set_limit [3][4];
  logic [31:0] set_ap_mask [3];
  logic [31:0] set_user_map [3];
  logic [31:0] set_passes [3];
  logic [65:0] set_frame [3][TG_BEATS];

  function automatic string configuration_name(input int choice);
    case (choice)
      SET_RESET:    return "the reset values";
      SET_PREVIOUS: return "the set committed before the core reset";
      SET_STAGED:   return "the staged set";
      default:      return "none of the recorded sets";
    endcase
  endfunction

  // Tell which recorded set the tone group at PHY beat first was computed with, or -1
  function automatic int configuration_of(input int first);
    bit same;
    for (int s = 0; s < 3; s++) begin
      same = 1'b1;
      for (int b = 0; b < TG_BEATS; b++) same = same && phy_beat[first + b] === set_frame[s][b];
      if (same) return s;
    end
    return -1;
  endfunction

  task automatic write_configuration(input int choice);
    for (int a = 0; a < 4; a++) axi_write(REG_LIMIT0 + 8'(4 * a), set_limit[choice][a]);
    axi_write(REG_AP_MASK, set_ap_mask[choice]);
    axi_write(REG_USER_MAP, set_user_map[choice]);
    axi_write(REG_PASSES, set_passes[choice]);
  endtask

  task automatic send_frame(output int first);
    first = phy_count;
    put_frame(0, 1, 0, 0);
    send_all();
    wait_phy(first + TG_BEATS, 20000);
  endtask

  // Hold aresetn low for a number of aclk edges from clk edge first
  task automatic register_reset_at(input longint first, input int edges);
    if (!aclk_edge(first)) fail("register reset planned off the aclk edges");
    drive_for(first);
    aresetn = 1'b0;
    axi_e = first;
    drive_for(first + 2 * edges);
    aresetn = 1'b1;
    axi_r = first + 2 * edges;
  endtask

  task automatic both_resets();
    longint first;
    first = aclk_from(cycle + 8);
    fork
      core_reset_at(first, 4);
      register_reset_at(first, 4);
    join
    wait_ports_ready();
  endtask

  // Poll COMMIT until it reads 0, and fail on a 1 read after clk edge deadline
  task automatic commit_wait_until(input longint deadline, output longint done);
    logic [31:0] data;
    longint taken;
    do begin
      axi_read_at(REG_COMMIT, 0, data, taken);
      if (data[0] !== 1'b0 && taken > deadline)
        fail($sformatf("COMMIT reads %b at clk edge %0d, later than clk edge %0d", data[0], taken, deadline));
    end while (data[0] !== 1'b0);
    done = taken;
  endtask

  function automatic string signed_offset(input longint offset);
    return offset < 0 ? $sformatf("- %0d", -offset) : $sformatf("+ %0d", offset);
  endfunction

  task automatic run_commit_across_reset();
    string case_name [4] = '{"(a) COMMIT inside the core reset", "(b) COMMIT at R + 2", "(c) COMMIT at R + 3",
                             "(d) COMMIT pending at E"};
    bit e_odd [4] = '{1'b0, 1'b1, 1'b0, 1'b1};
    int from_r [4] = '{-1, 2, 3, -4};
    int expected [4] = '{SET_RESET, SET_RESET, SET_STAGED, SET_RESET};
    int recorded [3];
    longint e;
    longint r;
    longint planned;
    longint written;
    longint deadline;
    longint done;
    int first;
    int set_before;
    int set_after;
    watchdog_cycles = 40000;
    power_up_resets(4, 3, 9);
    wait_ports_ready();
    measure_latency();
    make_channel(0);

    // Choose a previous and a staged set that differ from the reset values in every field
    for (int a = 0; a < 4; a++) begin
      set_limit[SET_RESET][a] = LIMIT_RESET;
      set_limit[SET_PREVIOUS][a] = 32'h00400000 * (a + 1);
      set_limit[SET_STAGED][a] = 32'h00200000 + 32'h00100000 * ((a + 2) % 4);
    end
    set_ap_mask[SET_RESET] = AP_MASK_RESET;
    set_ap_mask[SET_PREVIOUS] = 32'hE;
    set_ap_mask[SET_STAGED] = 32'hB;
    set_user_map[SET_RESET] = USER_MAP_RESET;
    set_user_map[SET_PREVIOUS] = user_map(3);
    set_user_map[SET_STAGED] = user_map(5);
    set_passes[SET_RESET] = PASSES_RESET;
    set_passes[SET_PREVIOUS] = 32'd3;
    set_passes[SET_STAGED] = 32'd2;

    // Record one frame under each set
    for (int s = 0; s < 3; s++) begin
      write_configuration(s);
      commit();
      send_frame(recorded[s]);
      for (int b = 0; b < TG_BEATS; b++) set_frame[s][b] = phy_beat[recorded[s] + b];
    end
    for (int s = 0; s < 3; s++)
      if (configuration_of(recorded[s]) != s)
        fail($sformatf("%s and %s give the same weights, so the cases cannot tell them apart",
                       configuration_name(configuration_of(recorded[s])), configuration_name(s)));
    note("reference frames recorded with the reset values, the previous set and the staged set");

    for (int c = 0; c < 4; c++) begin
      // Start from both resets with the previous set committed and the staged set written
      both_resets();
      write_configuration(SET_PREVIOUS);
      commit();
      send_frame(first);
      if (configuration_of(first) != SET_PREVIOUS)
        fail($sformatf("%s: the frame before the core reset uses %s, expected %s", case_name[c],
                       configuration_name(configuration_of(first)), configuration_name(SET_PREVIOUS)));
      write_configuration(SET_STAGED);

      // Reset the core for four edges and take COMMIT at the planned edge
      e = cycle + 24;
      if (e % 2 != longint'(e_odd[c])) e++;
      r = e + 4;
      planned = r + from_r[c];
      if (!aclk_edge(planned)) fail($sformatf("%s: COMMIT planned off the aclk edges", case_name[c]));
      fork
        core_reset_at(e, 4);
        axi_write_at(REG_COMMIT, 32'h1, planned - write_latency, written);
      join
      if (written != planned)
        fail($sformatf("%s: COMMIT write taken at clk edge %0d, planned %0d (E %0d, R %0d)", case_name[c], written,
                       planned, e, r));

      // A commit from the reset completes by eight aclk cycles after R + 5, a later one by eight after its write
      deadline = written < r ? r + 5 + 16 : written + 16;
      commit_wait_until(deadline, done);
      send_frame(first);
      set_before = configuration_of(first);
      note($sformatf("%s: E %0d, R %0d, COMMIT taken at R %s and read 0 at R + %0d, frame taken from R + %0d uses %s",
                     case_name[c], e, r, signed_offset(written - r), done - r, csi_take[csi_index - TG_BEATS] - r,
                     configuration_name(set_before)));
      if (set_before != SET_STAGED)
        fail($sformatf("%s: the frame after the commit uses %s, expected %s (COMMIT taken at R %s)", case_name[c],
                       configuration_name(set_before), configuration_name(SET_STAGED), signed_offset(written - r)));

      // Reset the registers alone and send the frame again
      register_reset_at(aclk_from(cycle + 8), 4);
      wait_ports_ready();
      expect_reg(REG_USER_MAP, USER_MAP_RESET, 32'hFFFFFFFF, "USER_MAP after the register reset");
      send_frame(first);
      set_after = configuration_of(first);
      note($sformatf("%s: aresetn low at clk edges %0d to %0d, then the frame uses %s", case_name[c], axi_e, axi_r - 2,
                     configuration_name(set_after)));
      if (set_after != expected[c])
        fail($sformatf("%s: after aresetn alone the frame uses %s, expected %s (COMMIT taken at clk edge %0d, R %0d)",
                       case_name[c], configuration_name(set_after), configuration_name(expected[c]), written, r));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    note($sformatf("test %s, seed %0d, clk period %f ns", test, seed, period_ns));
    case (test)
      "commit_edge":         run_commit_edge();
      "power_up":            run_power_up();
      "reset_last_beat":     run_reset_last_beat();
      "commit_across_reset": run_commit_across_reset();
      default:               fail({"unknown test ", test});
    endcase
    idle_cycles(32);
    note("all checks passed");
    $display("BENCH PASS");
    $finish;
  end

endmodule
