// Jasper-JTP top-level testbench

module jtp_tb;

  // Vector memories
  localparam int CSI_DEPTH = 16384;
  localparam int PHY_DEPTH = 16384;
  localparam int SEG_WORDS = 32;
  localparam int SEG_MAX   = 63;
  localparam int TG_BEATS  = 64;
  localparam logic [31:0] VECTOR_MAGIC = 32'h4A545031;

  // Lanes of the QR array, the default of jtp_top's LANES. The bench may not read the design's
  // parameter, and the package does not hold it.
  localparam int LANES = 8;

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

  // Reset values and field masks
  localparam logic [31:0] ID_VALUE        = 32'h4A545001;
  localparam logic [31:0] LIMIT_RESET     = 32'h04000000;
  localparam logic [31:0] AP_MASK_RESET   = 32'h0000000F;
  localparam logic [31:0] USER_MAP_RESET  = 32'hFFFAC688;
  localparam logic [31:0] PASSES_RESET    = 32'd4;
  localparam logic [31:0] STATUS_FIELDS   = 32'h000003FF;
  localparam int          BIT_FRAME_DONE  = 8;
  localparam int          BIT_MALFORMED   = 9;

  // Segment record words
  localparam int W_CSI_START = 0;
  localparam int W_CSI_COUNT = 1;
  localparam int W_PHY_START = 2;
  localparam int W_PHY_COUNT = 3;
  localparam int W_CONFIG    = 4;
  localparam int W_STATUS    = 11;
  localparam int W_FRAMES    = 12;
  localparam int W_FLAGS     = 13;
  localparam int W_ALT_START = 14;
  localparam int W_ALT       = 16;
  localparam int W_ALT_STATUS = 23;
  localparam int F_COMMIT    = 0;
  localparam int F_ALT       = 1;

  // Clocks, resets and ports
  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b1;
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
  string test = "workload";
  int unsigned seed = 1;
  real period_ns = 0.694444;
  real half_ns = 0.347222;
  real quarter_ns = 0.173611;
  longint watchdog_cycles = 60000;

  // Clock and edge counts
  longint cycle = 0;
  longint acycle = 0;

  // Make both clocks in one process. aclk rises in the same step as every other clk edge, so
  // neither domain sees the other's flip-flops change before its own edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
    forever begin
      #(half_ns);
      clk = 1'b1;
      cycle++;
      if (cycle % 2 == 0) begin
        aclk = 1'b1;
        acycle++;
      end else begin
        aclk = 1'b0;
      end
      #(half_ns);
      clk = 1'b0;
    end
  end

  // Report and stop
  function automatic void fail(input string reason);
    $display("[%0d] CSI beat %0d of %0d sent, %0d PHY beats and %0d tone groups taken, segment %0d beat %0d",
             cycle, csi_index, csi_end, phy_beats, tg_total, sb_seg, sb_beat);
    $display("BENCH FAIL: %s (test %s, clk edge %0d)", reason, test, cycle);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // Stimulus is driven at the falling edge of clk and the outputs are read a quarter period
  // later, so every decision about a handshake is made before the rising edge that takes it.
  task automatic next_drive();
    @(negedge clk);
  endtask

  task automatic to_sample();
    #(quarter_ns);
  endtask

  task automatic next_sample();
    @(negedge clk);
    #(quarter_ns);
  endtask

  task automatic next_adrive();
    do begin
      @(negedge clk);
    end while (((cycle + 1) % 2) != 0);
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) next_sample();
  endtask

  function automatic bit aclk_edge_next();
    return ((cycle + 1) % 2) == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Vectors

  logic [71:0] csi_mem [CSI_DEPTH];
  logic [71:0] phy_mem [PHY_DEPTH];
  logic [31:0] seg_mem [(SEG_MAX + 1) * SEG_WORDS];
  int segments = 0;

  function automatic logic [31:0] seg_word(input int index, input int word);
    return seg_mem[(index + 1) * SEG_WORDS + word];
  endfunction

  function automatic bit seg_flag(input int index, input int flag);
    return seg_word(index, W_FLAGS)[flag];
  endfunction

  task automatic load_vectors(input string name);
    string base;
    base = {"tests/cases/top/", name};
    foreach (seg_mem[i]) seg_mem[i] = '0;
    $readmemh({base, ".seg.hex"}, seg_mem);
    if (seg_mem[3] !== VECTOR_MAGIC) fail({"vectors missing or stale: ", base, ".seg.hex"});
    segments = seg_mem[0];
    if (seg_mem[1] > 0) $readmemh({base, ".csi.hex"}, csi_mem);
    if (seg_mem[2] > 0) $readmemh({base, ".phy.hex"}, phy_mem);
    if (seg_mem[1] > 0 && csi_mem[seg_mem[1] - 1] === 'x) fail("CSI vectors short");
    if (seg_mem[2] > 0 && phy_mem[seg_mem[2] - 1] === 'x) fail("PHY vectors short");
    note($sformatf("loaded %s: %0d segments, %0d CSI beats, %0d PHY beats", name, segments,
                   seg_mem[1], seg_mem[2]));
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;
  int resync_request = -1;
  int sb_resync_seg = -1;
  longint core_e = -100;
  longint core_r = -100;
  longint axi_e = -100;
  longint axi_r = -100;
  int core_resets = 0;
  int axi_resets = 0;
  bit core_live = 1'b0;
  bit axi_live = 1'b0;

  task automatic core_reset(input int edges);
    next_drive();
    rst_n = 1'b0;
    core_e = cycle + 1;
    core_r = NEVER;
    core_resets++;
    sb_resync_seg = resync_request;
    resync_request = -1;
    note($sformatf("rst_n low for %0d edges from edge %0d", edges, core_e));
    repeat (edges) next_drive();
    rst_n = 1'b1;
    core_r = cycle + 1;
  endtask

  task automatic axi_reset(input int edges);
    next_adrive();
    aresetn = 1'b0;
    axi_e = acycle + 1;
    axi_r = NEVER;
    axi_resets++;
    note($sformatf("aresetn low for %0d aclk edges from aclk edge %0d", edges, axi_e));
    repeat (edges) next_adrive();
    aresetn = 1'b1;
    axi_r = acycle + 1;
  endtask

  function automatic bit core_refusing(input longint coming_edge);
    return coming_edge >= core_e + 2 && (core_r == NEVER || coming_edge <= core_r + 4);
  endfunction

  function automatic bit axi_refusing(input longint coming_aedge);
    return coming_aedge >= axi_e + 2 && (axi_r == NEVER || coming_aedge <= axi_r + 4);
  endfunction

  // Wait until the port is due to accept again after the last core reset
  task automatic wait_core_ready();
    while (core_r == NEVER || cycle + 1 < core_r + 5) next_sample();
  endtask

  task automatic wait_axi_ready();
    while (axi_r == NEVER || acycle + 1 < axi_r + 5 || !aclk_edge_next()) next_sample();
  endtask

  // ---------------------------------------------------------------------------
  // CSI driver

  int csi_index = 0;
  int csi_end = 0;
  int csi_gap_pct = 0;
  bit csi_offered = 1'b0;
  bit csi_random = 1'b0;
  bit csi_abort = 1'b0;
  longint csi_first_edge = -1;
  longint csi_last_take = -1;
  longint csi_take_edge [CSI_DEPTH];
  int csi_taken = 0;

  task automatic drive_csi();
    if (csi_random) begin
      csi_tvalid = 1'($urandom);
      csi_tdata = {$urandom, $urandom};
      csi_tlast = 1'($urandom);
      csi_tuser = 2'($urandom);
    end else begin
      if (csi_abort) begin
        csi_abort = 1'b0;
        csi_offered = 1'b0;
        csi_end = csi_index;
      end
      if (csi_offered) return;
      if (csi_index < csi_end && !(csi_gap_pct > 0 && $urandom_range(99) < csi_gap_pct)) begin
        csi_tvalid = 1'b1;
        {csi_tuser, csi_tlast, csi_tdata} = csi_mem[csi_index][66:0];
      end else begin
        csi_tvalid = 1'b0;
        csi_tdata = {$urandom, $urandom};
        csi_tlast = 1'($urandom);
        csi_tuser = 2'($urandom);
      end
    end
  endtask

  task automatic sample_csi();
    longint coming_edge;
    coming_edge = cycle + 1;
    if (core_resets > 0 && coming_edge >= core_e + 2) core_live = 1'b1;
    if (core_live && $isunknown(csi_tready)) fail("csi_tready unknown");
    if (core_live && core_refusing(coming_edge) && csi_tready) fail("csi_tready high inside the core reset");
    if (core_live && coming_edge == core_r + 5 && csi_tready !== 1'b1)
      fail("csi_tready not high at R+5 after the core reset");
    if (csi_random) return;
    if (csi_tvalid && csi_tready === 1'b1) begin
      if (csi_first_edge < 0) csi_first_edge = coming_edge;
      csi_last_take = coming_edge;
      csi_take_edge[csi_index] = coming_edge;
      csi_index++;
      csi_taken++;
      csi_offered = 1'b0;
    end else begin
      csi_offered = csi_tvalid;
    end
  endtask

  // Release the beats of a segment, after the driver has sent all that it holds when they are not next
  task automatic csi_release(input int first, input int count);
    if (first != csi_end) begin
      while (csi_index < csi_end || csi_offered) next_sample();
      csi_index = first;
    end
    csi_end = first + count;
  endtask

  task automatic csi_wait_done();
    int guard;
    guard = 0;
    while (csi_index < csi_end) begin
      next_sample();
      guard++;
      if (guard > 40000) fail("CSI beats not taken");
    end
  endtask

  // ---------------------------------------------------------------------------
  // PHY sink, protocol checks and scoreboard

  int phy_mode = 0;
  int phy_ready_pct = 50;
  int phy_stall = 0;
  logic held_valid = 1'b0;
  logic [65:0] held_beat = '0;

  int sb_seg = 0;
  int sb_beat = 0;
  bit sb_primary_ok = 1'b1;
  bit sb_alt_ok = 1'b0;
  bit sb_expect_first = 1'b0;
  int seg_choice [SEG_MAX];
  longint ap_power [4];
  int tg_since_reset = 0;
  int frames_since_reset = 0;
  int tg_total = 0;
  logic [31:0] status_events = '0;
  longint tg_done_edge [4096];
  longint phy_beats = 0;
  longint phy_last_take = -1;

  task automatic drive_phy_ready();
    case (phy_mode)
      0: phy_ready = 1'b1;
      1: phy_ready = ~phy_ready;
      2: begin
        if (phy_stall > 0) begin
          phy_ready = 1'b0;
          phy_stall--;
        end else begin
          phy_ready = $urandom_range(99) < phy_ready_pct;
          if ($urandom_range(199) == 0) phy_stall = $urandom_range(60, 10);
        end
      end
      default: phy_ready = 1'b0;
    endcase
  endtask

  function automatic void sb_skip_empty();
    while (sb_seg < segments && seg_word(sb_seg, W_PHY_COUNT) == 0) begin
      seg_choice[sb_seg] = 1;
      status_events |= seg_word(sb_seg, W_STATUS);
      frames_since_reset += seg_word(sb_seg, W_FRAMES);
      if (seg_word(sb_seg, W_FRAMES) > 0) status_events[BIT_FRAME_DONE] = 1'b1;
      sb_seg++;
      sb_primary_ok = 1'b1;
      sb_alt_ok = seg_flag(sb_seg, F_ALT);
    end
  endfunction

  function automatic longint part_square(input logic [15:0] part);
    longint value;
    value = longint'($signed(part));
    return value * value;
  endfunction

  function automatic void check_power(input int index, input bit alt);
    longint limit;
    for (int a = 0; a < 4; a++) begin
      limit = 16 * longint'(seg_word(index, (alt ? W_ALT : W_CONFIG) + a));
      if (ap_power[a] > limit)
        fail($sformatf("access point %0d power %0d above 16 x LIMIT = %0d in segment %0d", a,
                       ap_power[a], limit, index));
    end
  endfunction

  function automatic void score_beat(input logic [63:0] data, input logic first, input logic last,
                                     input longint coming_edge);
    logic [65:0] got;
    logic [65:0] primary;
    logic [65:0] alternative;
    bit has_alt;
    int start;
    int p;
    got = {first, last, data};
    sb_skip_empty();
    if (sb_seg >= segments)
      fail($sformatf("PHY beat %h (first %b, last %b) beyond the expected stream", data, first, last));
    if (sb_expect_first && !first) fail("first PHY beat after the core reset without phy_first");
    sb_expect_first = 1'b0;
    start = seg_word(sb_seg, W_PHY_START);
    primary = phy_mem[start + sb_beat][65:0];
    has_alt = seg_flag(sb_seg, F_ALT);
    alternative = has_alt ? phy_mem[seg_word(sb_seg, W_ALT_START) + sb_beat][65:0] : '0;
    if (sb_beat == 0) begin
      sb_primary_ok = 1'b1;
      sb_alt_ok = has_alt;
    end
    sb_primary_ok = sb_primary_ok && got === primary;
    sb_alt_ok = sb_alt_ok && has_alt && got === alternative;
    if (!sb_primary_ok && !sb_alt_ok)
      fail($sformatf("PHY beat %0d of segment %0d: got data %h first %b last %b, expected %h first %b last %b%s",
                     sb_beat, sb_seg, data, first, last, primary[63:0], primary[65], primary[64],
                     has_alt ? $sformatf(" or %h", alternative[63:0]) : ""));
    p = (sb_beat % 8) / 2;
    ap_power[p] += part_square(data[15:0]) + part_square(data[31:16]) +
                   part_square(data[47:32]) + part_square(data[63:48]);
    sb_beat++;
    phy_beats++;
    phy_last_take = coming_edge;
    if (last) begin
      if (sb_beat % TG_BEATS != 0) fail("phy_last inside a tone group");
      check_power(sb_seg, !sb_primary_ok);
      for (int a = 0; a < 4; a++) ap_power[a] = 0;
      if (tg_total < 4096) tg_done_edge[tg_total] = coming_edge;
      tg_total++;
      tg_since_reset++;
    end
    if (sb_beat == seg_word(sb_seg, W_PHY_COUNT)) begin
      seg_choice[sb_seg] = sb_primary_ok ? 1 : 2;
      status_events |= seg_word(sb_seg, sb_primary_ok ? W_STATUS : W_ALT_STATUS);
      frames_since_reset += seg_word(sb_seg, W_FRAMES);
      if (seg_word(sb_seg, W_FRAMES) > 0) status_events[BIT_FRAME_DONE] = 1'b1;
      sb_seg++;
      sb_beat = 0;
      sb_primary_ok = 1'b1;
      sb_alt_ok = sb_seg < segments && seg_flag(sb_seg, F_ALT);
    end
  endfunction

  task automatic sample_phy();
    longint coming_edge;
    logic [65:0] beat;
    coming_edge = cycle + 1;
    beat = {phy_first, phy_last, phy_data};
    if (!core_live) begin
      held_valid = 1'b0;
      return;
    end
    if ($isunknown(phy_valid)) fail("phy_valid unknown");
    if (sb_resync_seg >= 0 && coming_edge >= core_e + 2) begin
      sb_seg = sb_resync_seg;
      sb_beat = 0;
      sb_primary_ok = 1'b1;
      sb_alt_ok = seg_flag(sb_seg, F_ALT);
      sb_resync_seg = -1;
      sb_expect_first = 1'b1;
      tg_since_reset = 0;
      frames_since_reset = 0;
      for (int a = 0; a < 4; a++) ap_power[a] = 0;
    end
    if (core_refusing(coming_edge)) begin
      if (phy_valid) fail("phy_valid high inside the core reset");
      held_valid = 1'b0;
      return;
    end
    if (held_valid) begin
      if (!phy_valid) fail("phy_valid fell before its beat was taken");
      if (beat !== held_beat) fail("PHY beat changed before it was taken");
    end
    if (phy_valid) begin
      if ($isunknown(beat)) fail("PHY beat unknown");
      if (phy_ready) score_beat(phy_data, phy_first, phy_last, coming_edge);
    end
    held_valid = phy_valid && !phy_ready;
    held_beat = beat;
  endtask

  // Wait until every expected PHY beat has arrived
  task automatic wait_phy_done(input int limit);
    int guard;
    guard = 0;
    while (1) begin
      sb_skip_empty();
      if (sb_seg >= segments) break;
      next_sample();
      guard++;
      if (guard > limit)
        fail($sformatf("PHY stream stopped in segment %0d at beat %0d", sb_seg, sb_beat));
    end
  endtask

  task automatic wait_segment_out(input int index, input int limit);
    int guard;
    guard = 0;
    while (1) begin
      sb_skip_empty();
      if (sb_seg > index) break;
      next_sample();
      guard++;
      if (guard > limit)
        fail($sformatf("segment %0d did not reach the PHY (beat %0d)", index, sb_beat));
    end
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite monitor

  bit mon_read_open = 1'b0;
  bit mon_write_open = 1'b0;
  bit mon_r_held = 1'b0;
  bit mon_b_held = 1'b0;
  logic [31:0] mon_rdata = '0;

  task automatic sample_axi();
    longint coming_aedge;
    coming_aedge = acycle + 1;
    if (axi_resets > 0 && coming_aedge >= axi_e + 2) axi_live = 1'b1;
    if (!axi_live) return;
    if ($isunknown({axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid}))
      fail("AXI4-Lite handshake unknown");
    if (!axi_refusing(coming_aedge) && $isunknown(irq)) fail("irq unknown");
    if (axi_refusing(coming_aedge)) begin
      if (axil_awready || axil_wready || axil_arready || axil_bvalid || axil_rvalid)
        fail($sformatf("AXI4-Lite ready or valid high at aclk edge %0d inside the register reset (E %0d)",
                       coming_aedge, axi_e));
      mon_read_open = 1'b0;
      mon_write_open = 1'b0;
      mon_r_held = 1'b0;
      mon_b_held = 1'b0;
      return;
    end
    if (mon_r_held && (!axil_rvalid || axil_rdata !== mon_rdata)) fail("rvalid or rdata moved before rready");
    if (mon_b_held && !axil_bvalid) fail("bvalid fell before bready");
    if (axil_rvalid && !mon_read_open) fail("rvalid without a read outstanding");
    if (axil_bvalid && !mon_write_open) fail("bvalid without a write outstanding");
    if (mon_read_open && axil_arready) fail("arready high while a read is outstanding");
    if (mon_write_open && (axil_awready || axil_wready)) fail("awready or wready high while a write is outstanding");
    if (axil_rvalid && axil_rresp !== 2'b00) fail("rresp not OKAY");
    if (axil_bvalid && axil_bresp !== 2'b00) fail("bresp not OKAY");
    if (axil_rvalid && $isunknown(axil_rdata)) fail("rdata unknown");
    if (axil_rvalid && axil_rready) mon_read_open = 1'b0;
    if (axil_bvalid && axil_bready) mon_write_open = 1'b0;
    if (axil_arvalid && axil_arready) mon_read_open = 1'b1;
    if (axil_awvalid && axil_awready && axil_wvalid && axil_wready) mon_write_open = 1'b1;
    mon_r_held = axil_rvalid && !axil_rready;
    mon_b_held = axil_bvalid && !axil_bready;
    mon_rdata = axil_rdata;
  endtask

  // Per-cycle drivers and monitors
  always @(negedge clk) begin
    drive_csi();
    drive_phy_ready();
    #(quarter_ns);
    if (cycle > watchdog_cycles) fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
    sample_csi();
    sample_phy();
    if (aclk_edge_next()) sample_axi();
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master

  logic irq_at_read = 1'b0;

  // Tell whether a register reset since an access began has cut it. The master keeps its signals
  // through edge E + 1, the last edge on which the port may take a transfer, and drops all of them
  // before edge E + 2, so that nothing it offered is still pending when the port accepts again.
  function automatic bit axi_cut(input int resets);
    return axi_resets != resets && acycle + 1 >= axi_e + 2;
  endfunction

  task automatic axi_drop_write();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_bready = 1'b0;
  endtask

  task automatic axi_quiet();
    axil_awvalid = 1'b0;
    axil_wvalid = 1'b0;
    axil_arvalid = 1'b0;
    axil_bready = 1'b0;
    axil_rready = 1'b0;
  endtask

  // Write with chosen delays; taken is the aclk edge of the address and data, -1 when a reset cut it
  task automatic axi_write_timed(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                 input int aw_delay, input int w_delay, input int b_delay,
                                 output longint taken);
    axi_write_from(addr, data, strb, aw_delay, w_delay, b_delay, 0, taken);
  endtask

  // Write whose address and data are first offered for aclk edge start, or at once when it has passed
  task automatic axi_write_from(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                input int aw_delay, input int w_delay, input int b_delay,
                                input longint start, output longint taken);
    bit aw_done;
    bit w_done;
    longint aw_edge;
    longint w_edge;
    int n;
    int resets;
    aw_done = 1'b0;
    w_done = 1'b0;
    aw_edge = -1;
    w_edge = -1;
    taken = -1;
    resets = axi_resets;
    n = 0;
    if (start > 0) begin
      do begin
        next_adrive();
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
      end while (acycle + 1 < start);
    end
    while (!(aw_done && w_done)) begin
      if (!(start > 0 && n == 0)) next_adrive();
      if (axi_cut(resets)) begin
        axi_drop_write();
        return;
      end
      axil_awvalid = !aw_done && n >= aw_delay;
      axil_awaddr = axil_awvalid ? addr : 8'($urandom);
      axil_wvalid = !w_done && n >= w_delay;
      axil_wdata = axil_wvalid ? data : $urandom;
      axil_wstrb = axil_wvalid ? strb : 4'($urandom);
      axil_bready = 1'($urandom);
      to_sample();
      if (axil_awvalid && axil_awready) begin
        aw_done = 1'b1;
        aw_edge = acycle + 1;
      end
      if (axil_wvalid && axil_wready) begin
        w_done = 1'b1;
        w_edge = acycle + 1;
      end
      n++;
      if (n > 200) fail($sformatf("write to %h not taken", addr));
    end
    if (aw_edge != w_edge) fail($sformatf("write address taken at aclk edge %0d and data at %0d", aw_edge, w_edge));
    taken = aw_edge;
    n = 0;
    do begin
      next_adrive();
      if (axi_cut(resets)) begin
        axi_drop_write();
        return;
      end
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_awaddr = 8'($urandom);
      axil_wdata = $urandom;
      axil_bready = n >= b_delay;
      to_sample();
      n++;
      if (n > 200) fail($sformatf("no write response for %h", addr));
    end while (!(axil_bvalid && axil_bready));
  endtask

  task automatic axi_read_timed(input logic [7:0] addr, input int r_delay,
                                output logic [31:0] data, output longint taken);
    int n;
    int resets;
    taken = -1;
    data = 'x;
    resets = axi_resets;
    n = 0;
    do begin
      next_adrive();
      if (axi_cut(resets)) begin
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        return;
      end
      axil_arvalid = 1'b1;
      axil_araddr = addr;
      axil_rready = 1'($urandom);
      to_sample();
      n++;
      if (n > 200) fail($sformatf("read of %h not taken", addr));
    end while (!axil_arready);
    taken = acycle + 1;
    irq_at_read = irq;
    n = 0;
    do begin
      next_adrive();
      if (axi_cut(resets)) begin
        axil_arvalid = 1'b0;
        axil_rready = 1'b0;
        taken = -1;
        return;
      end
      axil_arvalid = 1'b0;
      axil_araddr = 8'($urandom);
      axil_rready = n >= r_delay;
      to_sample();
      n++;
      if (n > 200) fail($sformatf("no read data for %h", addr));
    end while (!(axil_rvalid && axil_rready));
    data = axil_rdata;
  endtask

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data);
    longint taken;
    axi_write_timed(addr, data, 4'hF, 0, 0, 0, taken);
    if (taken < 0) fail($sformatf("write to %h cut by a reset", addr));
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data);
    longint taken;
    axi_read_timed(addr, 0, data, taken);
    if (taken < 0) fail($sformatf("read of %h cut by a reset", addr));
  endtask

  task automatic expect_reg(input logic [7:0] addr, input logic [31:0] value, input logic [31:0] mask,
                            input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
  endtask

  // Read STATUS and hold irq to the level that the value read and IRQ_ENABLE give
  task automatic read_status(output logic [31:0] status, input logic [31:0] enable);
    longint taken;
    axi_read_timed(REG_STATUS, 0, status, taken);
    if (taken < 0) fail("STATUS read cut by a reset");
    if (irq_at_read !== |(status & enable & STATUS_FIELDS))
      fail($sformatf("irq %b before the aclk edge that read STATUS %h with IRQ_ENABLE %h", irq_at_read,
                     status, enable));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration

  task automatic write_config(input int index, input bit alt);
    int base;
    base = alt ? W_ALT : W_CONFIG;
    for (int a = 0; a < 4; a++) axi_write(REG_LIMIT0 + 8'(4 * a), seg_word(index, base + a));
    axi_write(REG_AP_MASK, seg_word(index, base + 4));
    axi_write(REG_USER_MAP, seg_word(index, base + 5));
    axi_write(REG_PASSES, seg_word(index, base + 6));
  endtask

  // Write COMMIT and wait until it reads 0; gives the aclk edge of the write
  task automatic commit(output longint written);
    logic [31:0] data;
    longint taken;
    int polls;
    axi_write_timed(REG_COMMIT, 32'h1, 4'hF, 0, 0, 0, written);
    if (written < 0) fail("commit cut by a reset");
    polls = 0;
    do begin
      axi_read_timed(REG_COMMIT, 0, data, taken);
      if (data[0] && taken > written + 8)
        fail($sformatf("COMMIT still pending at aclk edge %0d, written at %0d", taken, written));
      polls++;
    end while (data[0] === 1'b1);
    if (data[0] !== 1'b0) fail("COMMIT reads unknown");
  endtask

  task automatic commit_config(input int index);
    longint written;
    write_config(index, 1'b0);
    commit(written);
  endtask

  // ---------------------------------------------------------------------------
  // Start and end of every run

  task automatic random_start(input int count);
    csi_random = 1'b1;
    phy_mode = 2;
    repeat (count) begin
      next_drive();
      axil_awvalid = 1'($urandom);
      axil_wvalid = 1'($urandom);
      axil_arvalid = 1'($urandom);
      axil_bready = 1'($urandom);
      axil_rready = 1'($urandom);
      axil_awaddr = 8'($urandom);
      axil_araddr = 8'($urandom);
      axil_wdata = $urandom;
      axil_wstrb = 4'($urandom);
    end
    next_drive();
    axi_quiet();
    csi_random = 1'b0;
    csi_tvalid = 1'b0;
    phy_mode = 0;
  endtask

  // Reset both domains from a random state and wait until every port may accept
  task automatic first_reset();
    random_start($urandom_range(24, 8));
    fork
      core_reset(4 + $urandom_range(1));
      begin
        repeat ($urandom_range(2)) next_drive();
        axi_reset(4);
      end
    join
    fork
      wait_core_ready();
      wait_axi_ready();
    join
    note("out of reset");
  endtask

  // The counts and FRAME_DONE follow the last PHY beat through the output's report and the status
  // hold, so read them some cycles after it rather than on the edge that takes it.
  task automatic check_counts_and_status(input logic [31:0] expect_status, input logic [31:0] status_mask);
    logic [31:0] status;
    idle_cycles(16);
    expect_reg(REG_TG_COUNT, tg_since_reset, 32'hFFFFFFFF, "TG_COUNT");
    expect_reg(REG_FRAME_COUNT, frames_since_reset, 32'hFFFFFFFF, "FRAME_COUNT");
    axi_read(REG_STATUS, status);
    if ((status & status_mask) !== (expect_status & status_mask))
      fail($sformatf("STATUS %h, expected %h (mask %h)", status, expect_status, status_mask));
    note($sformatf("TG_COUNT %0d, FRAME_COUNT %0d, STATUS %h", tg_since_reset, frames_since_reset, status));
  endtask

  task automatic finish_pass();
    idle_cycles(64);
    note("all checks passed");
    $display("BENCH PASS");
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  `include "jtp_tb_runs.svh"

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < SEG_MAX; i++) seg_choice[i] = 0;
    note($sformatf("test %s, seed %0d, clk period %f ns", test, seed, period_ns));
    case (test)
      "workload":     run_workload();
      "backpressure": run_backpressure();
      "csi_stall":    run_csi_stall();
      "frames":       run_frames();
      "absent":       run_absent();
      "power":        run_power();
      "registers":    run_registers();
      "reset_core":   run_reset_core();
      "reset_axi":    run_reset_axi();
      "reset_both":   run_reset_both();
      "reset_commit": run_reset_commit();
      "long_frames":  run_long_frames();
      "long_frame":   run_long_frame();
      default:        fail({"unknown test ", test});
    endcase
    finish_pass();
  end

endmodule
