// ============================================================================
// huf_gating_lockstep_tb.sv : gated design against all gates held open
// ============================================================================

`timescale 1ns/1ps

module huf_gating_lockstep_tb;

  import huf_pkg::*;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_ERROR       = 12'h00C;
  localparam logic [11:0] REG_ERROR_BLOCK = 12'h010;
  localparam logic [11:0] REG_BLOCKS      = 12'h014;
  localparam logic [11:0] REG_LITERALS    = 12'h018;
  localparam logic [11:0] REG_AXI_ATTR    = 12'h01C;
  localparam logic [11:0] REG_UNUSED      = 12'h0F0;

  localparam int RST_CYCLES     = 16;
  localparam int REG_RST_CYCLES = 4;
  localparam int MAX_DESC       = 512;
  localparam int REJECTED       = -1;
  localparam int DRAIN_LIMIT    = 150000;

  localparam int GATED          = 0;
  localparam int OPEN           = 1;

  localparam int READY_HIGH     = 0;
  localparam int READY_RANDOM   = 1;
  localparam int READY_WINDOWS  = 2;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Both clocks change in one step so that their rising edges are one event.
  real    period_ns = 0.952;
  logic   clk;
  logic   reg_clk;
  longint clk_cycle;

  initial begin
    clk       = 1'b0;
    reg_clk   = 1'b0;
    clk_cycle = 0;
    forever begin
      #(period_ns / 2.0);
      clk     = 1'b1;
      reg_clk = 1'b1;
      #(period_ns / 2.0);
      clk     = 1'b0;
      #(period_ns / 2.0);
      clk     = 1'b1;
      reg_clk = 1'b0;
      #(period_ns / 2.0);
      clk     = 1'b0;
    end
  end

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // ==========================================================================
  // Shared inputs
  // ==========================================================================

  logic                   rst_n;
  logic                   reg_rst_n;
  logic                   desc_valid;
  logic [127:0]           desc_data;
  logic                   s_axil_awvalid;
  logic [11:0]            s_axil_awaddr;
  logic                   s_axil_wvalid;
  logic [31:0]            s_axil_wdata;
  logic [3:0]             s_axil_wstrb;
  logic                   s_axil_bready;
  logic                   s_axil_arvalid;
  logic [11:0]            s_axil_araddr;
  logic                   s_axil_rready;
  logic                   m_axi_arready;
  logic                   m_axi_rvalid;
  logic [5:0]             m_axi_rid;
  logic [255:0]           m_axi_rdata;
  logic [1:0]             m_axi_rresp;
  logic                   m_axi_rlast;
  logic                   lit_ready;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  // ==========================================================================
  // Outputs of both copies
  // ==========================================================================

  logic [1:0]                  desc_ready;
  logic [1:0]                  s_axil_awready;
  logic [1:0]                  s_axil_wready;
  logic [1:0]                  s_axil_bvalid;
  logic [1:0][1:0]             s_axil_bresp;
  logic [1:0]                  s_axil_arready;
  logic [1:0]                  s_axil_rvalid;
  logic [1:0][31:0]            s_axil_rdata;
  logic [1:0][1:0]             s_axil_rresp;
  logic [1:0]                  m_axi_arvalid;
  logic [1:0][5:0]             m_axi_arid;
  logic [1:0][39:0]            m_axi_araddr;
  logic [1:0][7:0]             m_axi_arlen;
  logic [1:0][2:0]             m_axi_arsize;
  logic [1:0][1:0]             m_axi_arburst;
  logic [1:0]                  m_axi_arlock;
  logic [1:0][3:0]             m_axi_arcache;
  logic [1:0][2:0]             m_axi_arprot;
  logic [1:0][3:0]             m_axi_arqos;
  logic [1:0]                  m_axi_rready;
  logic [1:0]                  lit_valid;
  logic [1:0][255:0]           lit_data;
  logic [1:0][5:0]             lit_count;
  logic [1:0]                  lit_last;
  logic [1:0]                  lit_error;
  logic [1:0][SCAN_CHAINS-1:0] scan_out;

  // ==========================================================================
  // Design as built and reference copy
  // ==========================================================================

  moguer_huf u_gated (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready[GATED]),
    .desc_data      (desc_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready[GATED]),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready[GATED]),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid[GATED]),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp[GATED]),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready[GATED]),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid[GATED]),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata[GATED]),
    .s_axil_rresp   (s_axil_rresp[GATED]),
    .m_axi_arvalid  (m_axi_arvalid[GATED]),
    .m_axi_arready  (m_axi_arready),
    .m_axi_arid     (m_axi_arid[GATED]),
    .m_axi_araddr   (m_axi_araddr[GATED]),
    .m_axi_arlen    (m_axi_arlen[GATED]),
    .m_axi_arsize   (m_axi_arsize[GATED]),
    .m_axi_arburst  (m_axi_arburst[GATED]),
    .m_axi_arlock   (m_axi_arlock[GATED]),
    .m_axi_arcache  (m_axi_arcache[GATED]),
    .m_axi_arprot   (m_axi_arprot[GATED]),
    .m_axi_arqos    (m_axi_arqos[GATED]),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready[GATED]),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .lit_valid      (lit_valid[GATED]),
    .lit_ready      (lit_ready),
    .lit_data       (lit_data[GATED]),
    .lit_count      (lit_count[GATED]),
    .lit_last       (lit_last[GATED]),
    .lit_error      (lit_error[GATED]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out[GATED])
  );

  moguer_huf u_open (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready[OPEN]),
    .desc_data      (desc_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready[OPEN]),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready[OPEN]),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid[OPEN]),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp[OPEN]),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready[OPEN]),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid[OPEN]),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata[OPEN]),
    .s_axil_rresp   (s_axil_rresp[OPEN]),
    .m_axi_arvalid  (m_axi_arvalid[OPEN]),
    .m_axi_arready  (m_axi_arready),
    .m_axi_arid     (m_axi_arid[OPEN]),
    .m_axi_araddr   (m_axi_araddr[OPEN]),
    .m_axi_arlen    (m_axi_arlen[OPEN]),
    .m_axi_arsize   (m_axi_arsize[OPEN]),
    .m_axi_arburst  (m_axi_arburst[OPEN]),
    .m_axi_arlock   (m_axi_arlock[OPEN]),
    .m_axi_arcache  (m_axi_arcache[OPEN]),
    .m_axi_arprot   (m_axi_arprot[OPEN]),
    .m_axi_arqos    (m_axi_arqos[OPEN]),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready[OPEN]),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .lit_valid      (lit_valid[OPEN]),
    .lit_ready      (lit_ready),
    .lit_data       (lit_data[OPEN]),
    .lit_count      (lit_count[OPEN]),
    .lit_last       (lit_last[OPEN]),
    .lit_error      (lit_error[OPEN]),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out[OPEN])
  );

  // Every gate of the reference copy is held open but the output aligner's.
  // Its enable rises only in the cycle after the slot of a waiting block is
  // done, so it starts that block one cycle later than an open gate would.
  // That is the aligner of release 1.0, kept here as it stands in both
  // copies. The run script checks that each other gate is named here, and
  // holds the aligner's gate open too where the RTL starts a waiting block
  // in the cycle that its slot is done.
`ifdef LOCKSTEP_OPEN_ALIGNER
  initial begin
    force u_open.u_out_align.u_gate.en = 1'b1;
  end
`endif

  initial begin
    force u_open.u_core_gate.en                    = 1'b1;
    force u_open.u_weight_dec.u_gate.en            = 1'b1;
    force u_open.u_table_build.u_gate.en           = 1'b1;
    force u_open.u_weight_dec.u_set_gate.en        = 1'b1;
    force u_open.u_tbl_gate.en                     = 1'b1;
    force u_open.u_rsp_gate.en                     = 1'b1;
    force u_open.u_litbuf.u_gate.en                = 1'b1;
    force u_open.u_partition_0.u_io.u_part_gate.en = 1'b1;
    force u_open.u_partition_1.u_io.u_part_gate.en = 1'b1;
    force u_open.u_partition_2.u_io.u_part_gate.en = 1'b1;
    force u_open.u_partition_3.u_io.u_part_gate.en = 1'b1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_open_lane
    initial begin
      force u_open.u_partition_0.g_lane[lane].u_lane.u_lane_gate.en = 1'b1;
      force u_open.u_partition_1.g_lane[lane].u_lane.u_lane_gate.en = 1'b1;
      force u_open.u_partition_2.g_lane[lane].u_lane.u_lane_gate.en = 1'b1;
      force u_open.u_partition_3.g_lane[lane].u_lane.u_lane_gate.en = 1'b1;
    end
  end

  // ==========================================================================
  // Memory and literal checker on the reference copy
  // ==========================================================================

  // The memory answers the reference copy, and both copies see its answers.
  // A request of the gated copy that differs is a port mismatch first.
  huf_tb_axi_mem u_mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (m_axi_arvalid[OPEN]),
    .arready (m_axi_arready),
    .arid    (m_axi_arid[OPEN]),
    .araddr  (m_axi_araddr[OPEN]),
    .arlen   (m_axi_arlen[OPEN]),
    .arsize  (m_axi_arsize[OPEN]),
    .arburst (m_axi_arburst[OPEN]),
    .arlock  (m_axi_arlock[OPEN]),
    .arcache (m_axi_arcache[OPEN]),
    .arprot  (m_axi_arprot[OPEN]),
    .arqos   (m_axi_arqos[OPEN]),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready[OPEN]),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  huf_tb_lit_check u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .lit_valid (lit_valid[OPEN]),
    .lit_ready (lit_ready),
    .lit_data  (lit_data[OPEN]),
    .lit_count (lit_count[OPEN]),
    .lit_last  (lit_last[OPEN]),
    .lit_error (lit_error[OPEN])
  );

  // ==========================================================================
  // Port comparison
  // ==========================================================================

  bit     comparing;
  longint compared_cycles;
  int     mismatch_ports;
  string  phase;

  initial begin
    phase           = "power-up";
    comparing       = 1'b0;
    compared_cycles = 0;
    mismatch_ports  = 0;
  end

  function automatic void differ(input string port, input logic [255:0] gated, input logic [255:0] open);
    if (mismatch_ports == 0)
      $display("LOCKSTEP FAIL cycle %0d port %s gated %0h open %0h", clk_cycle, port, gated, open);
    else
      $display("lockstep: cycle %0d port %s also differs, gated %0h open %0h", clk_cycle, port, gated, open);
    mismatch_ports++;
  endfunction

  function automatic void compare(input string port, input logic [255:0] gated, input logic [255:0] open);
    if (gated !== open)
      differ(port, gated, open);
  endfunction

  // Values are those that the ports show to the edge. Valid, ready and
  // control outputs count in every cycle, payloads while their valid is
  // high in the reference copy.
  always @(posedge clk) begin
    if (comparing) begin
      compared_cycles++;
      compare("desc_ready",     desc_ready[GATED],     desc_ready[OPEN]);
      compare("s_axil_awready", s_axil_awready[GATED], s_axil_awready[OPEN]);
      compare("s_axil_wready",  s_axil_wready[GATED],  s_axil_wready[OPEN]);
      compare("s_axil_bvalid",  s_axil_bvalid[GATED],  s_axil_bvalid[OPEN]);
      compare("s_axil_arready", s_axil_arready[GATED], s_axil_arready[OPEN]);
      compare("s_axil_rvalid",  s_axil_rvalid[GATED],  s_axil_rvalid[OPEN]);
      compare("m_axi_arvalid",  m_axi_arvalid[GATED],  m_axi_arvalid[OPEN]);
      compare("m_axi_rready",   m_axi_rready[GATED],   m_axi_rready[OPEN]);
      compare("lit_valid",      lit_valid[GATED],      lit_valid[OPEN]);
      compare("scan_out",       scan_out[GATED],       scan_out[OPEN]);

      if (s_axil_bvalid[OPEN] !== 1'b0)
        compare("s_axil_bresp", s_axil_bresp[GATED], s_axil_bresp[OPEN]);
      if (s_axil_rvalid[OPEN] !== 1'b0) begin
        compare("s_axil_rdata", s_axil_rdata[GATED], s_axil_rdata[OPEN]);
        compare("s_axil_rresp", s_axil_rresp[GATED], s_axil_rresp[OPEN]);
      end
      if (m_axi_arvalid[OPEN] !== 1'b0) begin
        compare("m_axi_arid",    m_axi_arid[GATED],    m_axi_arid[OPEN]);
        compare("m_axi_araddr",  m_axi_araddr[GATED],  m_axi_araddr[OPEN]);
        compare("m_axi_arlen",   m_axi_arlen[GATED],   m_axi_arlen[OPEN]);
        compare("m_axi_arsize",  m_axi_arsize[GATED],  m_axi_arsize[OPEN]);
        compare("m_axi_arburst", m_axi_arburst[GATED], m_axi_arburst[OPEN]);
        compare("m_axi_arlock",  m_axi_arlock[GATED],  m_axi_arlock[OPEN]);
        compare("m_axi_arcache", m_axi_arcache[GATED], m_axi_arcache[OPEN]);
        compare("m_axi_arprot",  m_axi_arprot[GATED],  m_axi_arprot[OPEN]);
        compare("m_axi_arqos",   m_axi_arqos[GATED],   m_axi_arqos[OPEN]);
      end
      if (lit_valid[OPEN] !== 1'b0) begin
        compare("lit_data",  lit_data[GATED],  lit_data[OPEN]);
        compare("lit_count", lit_count[GATED], lit_count[OPEN]);
        compare("lit_last",  lit_last[GATED],  lit_last[OPEN]);
        compare("lit_error", lit_error[GATED], lit_error[OPEN]);
      end

      if (mismatch_ports != 0) begin
        $display("lockstep: stopped at the first mismatch, in phase %s", phase);
        $finish;
      end
    end
  end

  // ==========================================================================
  // Gate activity of the design as built
  // ==========================================================================

  // Counts show that the gates really close under this stimulus, and that
  // offers reach the port while the core gate is closed.
  longint core_closed_cycles;
  longint part_closed_cycles;
  int     core_closings;
  int     offers_while_closed;
  int     offers_after_closing [8];
  int     open_copy_closed;
  longint core_close_cycle;
  logic   core_en_before;

  initial begin
    core_closed_cycles   = 0;
    part_closed_cycles   = 0;
    core_closings        = 0;
    offers_while_closed  = 0;
    offers_after_closing = '{default: 0};
    open_copy_closed     = 0;
    core_close_cycle     = 0;
    core_en_before       = 1'b1;
  end

  always @(posedge clk) begin
    logic core_en;
    core_en = u_gated.u_core_gate.en;
    if (comparing) begin
      if (core_en === 1'b0)
        core_closed_cycles++;
      if (core_en === 1'b0 && core_en_before === 1'b1) begin
        core_closings++;
        core_close_cycle = clk_cycle;
      end
      if (u_gated.u_partition_0.u_io.u_part_gate.en === 1'b0)
        part_closed_cycles++;
      if (core_en === 1'b0 && desc_valid === 1'b1 && desc_ready[GATED] === 1'b1) begin
        offers_while_closed++;
        if (clk_cycle - core_close_cycle < 8)
          offers_after_closing[clk_cycle - core_close_cycle]++;
      end
      if (u_open.u_core_gate.en !== 1'b1 || u_open.u_partition_0.u_io.u_part_gate.en !== 1'b1)
        open_copy_closed++;
    end
    core_en_before = core_en;
  end

  // The core gate must also close: once no read is outstanding at the port,
  // nothing is offered or owed and no port valid is high for QUIET_LIMIT
  // cycles, its enable is low. The ports cannot show a gate that stays open,
  // so only this check sees a term of the enable that never falls.
  localparam int QUIET_LIMIT = 64;

  int reads_out;
  int quiet_cycles;

  initial begin
    reads_out    = 0;
    quiet_cycles = 0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reads_out    = 0;
      quiet_cycles = 0;
    end else begin
      if (m_axi_arvalid[GATED] === 1'b1 && m_axi_arready === 1'b1)
        reads_out++;
      if (m_axi_rvalid === 1'b1 && m_axi_rready[GATED] === 1'b1)
        reads_out--;
      if (reads_out == 0 && desc_valid !== 1'b1 && u_check.owed_count() == 0 &&
          m_axi_arvalid[GATED] !== 1'b1 && m_axi_rvalid !== 1'b1 && lit_valid[GATED] !== 1'b1)
        quiet_cycles++;
      else
        quiet_cycles = 0;
      if (comparing && quiet_cycles == QUIET_LIMIT && u_gated.u_core_gate.en !== 1'b0) begin
        if (mismatch_ports == 0)
          $display("LOCKSTEP FAIL cycle %0d gate u_core_gate open after %0d quiet cycles", clk_cycle, QUIET_LIMIT);
        mismatch_ports++;
      end
    end
  end

  // A partition takes the stream command's fields at its pins one edge after
  // the boundary's valid register rises, and the fields come straight from
  // the scheduler's registers, so they must not move at the edge that raises
  // that register.
  for (genvar part = 0; part < PARTS; part++) begin : g_command_hold
    logic [LANE_W+ADDR_W+SIZE_W+COUNT_W:0] fields;
    logic [LANE_W+ADDR_W+SIZE_W+COUNT_W:0] fields_before;

    assign fields = {u_gated.pin_cmd_lane[part], u_gated.pin_cmd_addr[part], u_gated.pin_cmd_size[part],
                     u_gated.pin_cmd_count[part], u_gated.pin_cmd_error[part]};

    always @(posedge clk) begin
      if (comparing && rst_n === 1'b1 && u_gated.g_bnd[part].cmd_valid_q === 1'b1 && fields !== fields_before) begin
        if (mismatch_ports == 0)
          $display("LOCKSTEP FAIL cycle %0d command fields of partition %0d moved as its valid rose", clk_cycle, part);
        mismatch_ports++;
      end
      fields_before <= fields;
    end
  end

  // ==========================================================================
  // Test case files
  // ==========================================================================

  string        cases_dir = "tests/cases";
  string        case_name;
  logic [31:0]  case_meta [0:7];
  logic [127:0] case_desc [0:MAX_DESC-1];
  int           case_descs;

  // Every line of the image may be read. The locked testbench holds reads
  // to the accepted sections, so that rule is not repeated here.
  task automatic load_case(input string name);
    string dir;
    dir = {cases_dir, "/", name};
    for (int i = 0; i < 8; i++)
      case_meta[i] = 'x;
    $readmemh({dir, "/meta.hex"}, case_meta);
    if ($isunknown(case_meta[0]) || $isunknown(case_meta[4]))
      $fatal(1, "case %s: meta.hex is missing or short", name);
    case_descs = int'(case_meta[0]);
    if (case_descs < 1 || case_descs > MAX_DESC)
      $fatal(1, "case %s: %0d descriptors", name, case_descs);
    $readmemh({dir, "/desc.hex"}, case_desc, 0, case_descs - 1);
    u_mem.load(dir, longint'(case_meta[3]), longint'(case_meta[2]), int'(case_meta[4]));
    u_mem.clear_ranges();
    u_mem.add_range(longint'(case_meta[3]), longint'(case_meta[3]) + longint'(case_meta[2]) - 1);
    u_check.load(dir, int'(case_meta[1]), case_descs);
    case_name = name;
    $display("lockstep: case %s, %0d descriptors", name, case_descs);
  endtask

  // Raw block, refused by the first intake rule, needing no memory
  function automatic logic [127:0] made_up_reject();
    return {48'h0, 16'h0, 8'h01, 8'h40, 8'h00, 40'h12_3400_0000};
  endfunction

  // ==========================================================================
  // Descriptor driver
  // ==========================================================================

  typedef struct {
    int           index;
    logic [127:0] data;
  } offer_t;

  offer_t send_queue [$];
  int     desc_index;
  int     desc_gap_percent;
  int     desc_gap_max;
  int     desc_gap_left;
  bit     desc_flush;
  int     accepted;
  int     lost_descs;

  initial begin
    desc_valid       = 1'b0;
    desc_data        = 'x;
    desc_index       = 0;
    desc_gap_percent = 0;
    desc_gap_max     = 1;
    desc_gap_left    = 0;
    desc_flush       = 1'b0;
    accepted         = 0;
    lost_descs       = 0;
  end

  always @(posedge clk) begin
    bit     take;
    offer_t offer;

    take = (desc_valid === 1'b1) && (desc_ready[OPEN] === 1'b1);

    // A descriptor taken at the edge that first samples rst_n low is lost.
    if (take && rst_n === 1'b0) begin
      lost_descs++;
    end else if (take) begin
      u_check.expect_block(desc_index);
      accepted++;
    end

    if (desc_flush) begin
      send_queue.delete();
      desc_valid    <= 1'b0;
      desc_data     <= 'x;
      desc_gap_left  = 0;
      desc_flush     = 1'b0;
    end else if (desc_valid !== 1'b1 || take) begin
      if (desc_gap_left > 0) begin
        desc_gap_left--;
        desc_valid <= 1'b0;
        desc_data  <= 'x;
      end else if (send_queue.size() > 0) begin
        offer = send_queue.pop_front();
        desc_valid <= 1'b1;
        desc_data  <= offer.data;
        desc_index <= offer.index;
        if (desc_gap_percent > 0 && $urandom_range(99) < desc_gap_percent)
          desc_gap_left = 1 + $urandom_range(desc_gap_max - 1);
      end else begin
        desc_valid <= 1'b0;
        desc_data  <= 'x;
      end
    end
  end

  task automatic queue_case(input int first, input int last);
    offer_t offer;
    for (int i = first; i < last; i++) begin
      offer.index = i;
      offer.data  = case_desc[i];
      send_queue.push_back(offer);
    end
  endtask

  task automatic queue_reject();
    offer_t offer;
    offer.index = REJECTED;
    offer.data  = made_up_reject();
    send_queue.push_back(offer);
  endtask

  task automatic flush_descs();
    @(negedge clk);
    desc_flush = 1'b1;
    @(negedge clk);
  endtask

  // ==========================================================================
  // Literal ready
  // ==========================================================================

  int ready_mode;
  int ready_percent;
  int ready_window;

  initial begin
    lit_ready     = 1'b0;
    ready_mode    = READY_HIGH;
    ready_percent = 50;
    ready_window  = 0;
  end

  always @(posedge clk) begin
    case (ready_mode)
      READY_HIGH:
        lit_ready <= 1'b1;
      READY_RANDOM:
        lit_ready <= ($urandom_range(99) < ready_percent);
      READY_WINDOWS: begin
        if (ready_window <= 0) begin
          lit_ready    <= !lit_ready;
          ready_window  = lit_ready ? 20 + $urandom_range(400) : 20 + $urandom_range(200);
        end else begin
          ready_window--;
        end
      end
      default:
        lit_ready <= 1'b0;
    endcase
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  typedef struct {
    bit          write;
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } access_t;

  localparam int AXIL_IDLE     = 0;
  localparam int AXIL_ADDRESS  = 1;
  localparam int AXIL_RESPONSE = 2;

  access_t axil_queue [$];
  access_t axil_now;
  int      axil_state;
  bit      axil_address_done;
  bit      axil_data_done;
  int      axil_random_percent;
  int      axil_ready_percent;
  int      axil_done;

  initial begin
    s_axil_awvalid      = 1'b0;
    s_axil_awaddr       = 'x;
    s_axil_wvalid       = 1'b0;
    s_axil_wdata        = 'x;
    s_axil_wstrb        = 'x;
    s_axil_bready       = 1'b0;
    s_axil_arvalid      = 1'b0;
    s_axil_araddr       = 'x;
    s_axil_rready       = 1'b0;
    axil_state          = AXIL_IDLE;
    axil_random_percent = 0;
    axil_ready_percent  = 70;
    axil_done           = 0;
  end

  function automatic access_t random_access();
    access_t access;
    int      pick;
    pick = $urandom_range(99);
    access.write = 1'b0;
    access.data  = $urandom();
    access.strb  = 4'hF;
    case ($urandom_range(9))
      0: access.addr = REG_ID;
      1: access.addr = REG_CONTROL;
      2, 3: access.addr = REG_STATUS;
      4: access.addr = REG_ERROR;
      5: access.addr = REG_ERROR_BLOCK;
      6: access.addr = REG_BLOCKS;
      7: access.addr = REG_LITERALS;
      8: access.addr = REG_AXI_ATTR;
      default: access.addr = REG_UNUSED;
    endcase
    if (pick < 15) begin
      access.write = 1'b1;
      access.addr  = REG_AXI_ATTR;
      access.strb  = 4'($urandom_range(15));
    end else if (pick < 22) begin
      access.write = 1'b1;
      access.addr  = REG_ERROR;
    end else if (pick < 25) begin
      access.write = 1'b1;
      access.addr  = REG_UNUSED;
    end
    return access;
  endfunction

  // Requests and responses move at reg_clk edges. Handshakes are read from
  // the reference copy, whose readies the gated copy must match.
  always @(posedge reg_clk) begin
    if (reg_rst_n === 1'b0) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid  <= 1'b0;
      s_axil_arvalid <= 1'b0;
      s_axil_bready  <= 1'b0;
      s_axil_rready  <= 1'b0;
      axil_state      = AXIL_IDLE;
    end else begin
      case (axil_state)
        AXIL_IDLE: begin
          if (axil_queue.size() == 0 && axil_random_percent > 0 &&
              $urandom_range(99) < axil_random_percent)
            axil_queue.push_back(random_access());
          if (axil_queue.size() > 0) begin
            axil_now          = axil_queue.pop_front();
            axil_address_done = 1'b0;
            axil_data_done    = !axil_now.write;
            if (axil_now.write) begin
              s_axil_awvalid <= 1'b1;
              s_axil_awaddr  <= axil_now.addr;
              s_axil_wvalid  <= 1'b1;
              s_axil_wdata   <= axil_now.data;
              s_axil_wstrb   <= axil_now.strb;
            end else begin
              s_axil_arvalid <= 1'b1;
              s_axil_araddr  <= axil_now.addr;
            end
            axil_state = AXIL_ADDRESS;
          end
        end

        AXIL_ADDRESS: begin
          if (axil_now.write) begin
            if (s_axil_awvalid && s_axil_awready[OPEN] === 1'b1) begin
              axil_address_done = 1'b1;
              s_axil_awvalid   <= 1'b0;
              s_axil_awaddr    <= 'x;
            end
            if (s_axil_wvalid && s_axil_wready[OPEN] === 1'b1) begin
              axil_data_done = 1'b1;
              s_axil_wvalid <= 1'b0;
              s_axil_wdata  <= 'x;
              s_axil_wstrb  <= 'x;
            end
          end else if (s_axil_arvalid && s_axil_arready[OPEN] === 1'b1) begin
            axil_address_done = 1'b1;
            s_axil_arvalid   <= 1'b0;
            s_axil_araddr    <= 'x;
          end
          if (axil_address_done && axil_data_done) begin
            axil_state = AXIL_RESPONSE;
            if (axil_now.write)
              s_axil_bready <= ($urandom_range(99) < axil_ready_percent);
            else
              s_axil_rready <= ($urandom_range(99) < axil_ready_percent);
          end
        end

        default: begin
          if (axil_now.write && s_axil_bready && s_axil_bvalid[OPEN] === 1'b1) begin
            s_axil_bready <= 1'b0;
            axil_state     = AXIL_IDLE;
            axil_done++;
          end else if (!axil_now.write && s_axil_rready && s_axil_rvalid[OPEN] === 1'b1) begin
            s_axil_rready <= 1'b0;
            axil_state     = AXIL_IDLE;
            axil_done++;
          end else if (axil_now.write) begin
            s_axil_bready <= ($urandom_range(99) < axil_ready_percent);
          end else begin
            s_axil_rready <= ($urandom_range(99) < axil_ready_percent);
          end
        end
      endcase
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    access_t access;
    access.write = 1'b1;
    access.addr  = addr;
    access.data  = data;
    access.strb  = 4'hF;
    axil_queue.push_back(access);
  endtask

  task automatic reg_read(input logic [11:0] addr);
    access_t access;
    access.write = 1'b0;
    access.addr  = addr;
    access.data  = 'x;
    access.strb  = 'x;
    axil_queue.push_back(access);
  endtask

  task automatic wait_axil();
    int waited;
    waited = 0;
    while (axil_queue.size() != 0 || axil_state != AXIL_IDLE) begin
      @(posedge clk);
      if (++waited > 20000)
        stop_run("the register port never finished its accesses");
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Resets change at the falling edge of clk, away from every sampling edge.
  task automatic pulse_rst();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (RST_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_rst();
    @(negedge clk);
    reg_rst_n = 1'b0;
    repeat (REG_RST_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    reg_rst_n = 1'b1;
  endtask

  // rst_n in mid-traffic drops the queued offers, and the case then starts
  // again from its first descriptor, since a Treeless block needs the
  // tables of the blocks before it.
  task automatic reset_clk_domain();
    fork
      pulse_rst();
      begin
        wait_clk(4);
        flush_descs();
      end
    join
  endtask

  task automatic reset_both_domains();
    fork
      pulse_rst();
      pulse_reg_rst();
      begin
        wait_clk(4);
        flush_descs();
      end
    join
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  longint watchdog_cycles;

  initial watchdog_cycles = 600000;

  task automatic stop_run(input string why);
    $display("lockstep: %s, in phase %s at cycle %0d", why, phase, clk_cycle);
    $display("LOCKSTEP CANNOT RUN");
    $finish;
  endtask

  always @(posedge clk)
    if (clk_cycle > watchdog_cycles)
      stop_run($sformatf("still running after %0d cycles", watchdog_cycles));

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic set_phase(input string name);
    phase = name;
    $display("lockstep: cycle %0d phase %s", clk_cycle, name);
  endtask

  task automatic wait_drained();
    longint start;
    start = clk_cycle;
    while (send_queue.size() != 0 || desc_valid === 1'b1 || u_check.owed_count() != 0) begin
      @(posedge clk);
      if (clk_cycle - start > DRAIN_LIMIT)
        stop_run($sformatf("not drained after %0d cycles, %0d blocks owed", DRAIN_LIMIT, u_check.owed_count()));
    end
  endtask

  task automatic traffic(input int gap_percent, input int gap_max, input int mem_ready,
                         input int lit_mode, input int axil_percent);
    @(negedge clk);
    desc_gap_percent    = gap_percent;
    desc_gap_max        = gap_max;
    u_mem.ready_percent = mem_ready;
    ready_mode          = lit_mode;
    ready_percent       = 30 + $urandom_range(60);
    axil_random_percent = axil_percent;
  endtask

  task automatic quiet();
    traffic(0, 1, 100, READY_HIGH, 0);
    wait_axil();
  endtask

  // ==========================================================================
  // Phases
  // ==========================================================================

  // One descriptor at a time, each offered a growing number of cycles after
  // the last beat of the one before, so that offers fall in every cycle
  // around the closing of every gate.
  task automatic sweep_closing(input string name, input int count, input int spread);
    set_phase($sformatf("gate closing sweep, %s", name));
    load_case(name);
    quiet();
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      queue_case(i, i + 1);
      wait_drained();
      wait_clk(i % spread);
      if (i % 3 == 2) begin
        @(negedge clk);
        queue_reject();
        wait_drained();
        wait_clk((7 * i) % spread);
      end
    end
  endtask

  task automatic idle_with_registers(input int cycles);
    set_phase("idle with register accesses");
    traffic(0, 1, 100, READY_HIGH, 20);
    wait_clk(cycles);
    quiet();
  endtask

  task automatic busy(input string name, input int gap_max);
    set_phase($sformatf("traffic, %s", name));
    load_case(name);
    traffic(20, gap_max, 50 + $urandom_range(50), READY_RANDOM, 10);
    @(negedge clk);
    queue_case(0, case_descs);
    wait_drained();
    quiet();
  endtask

  // Offers now and then held back for up to 3,000 cycles, so that the
  // design drains and its gates close between bursts
  task automatic idle_gaps(input string name);
    set_phase($sformatf("traffic with idle gaps, %s", name));
    load_case(name);
    traffic(25, 3000, 80 + $urandom_range(20), READY_RANDOM, 15);
    @(negedge clk);
    queue_case(0, case_descs);
    wait_drained();
    quiet();
  endtask

  task automatic halt_in_traffic(input string name);
    set_phase($sformatf("halt in traffic, %s", name));
    load_case(name);
    traffic(10, 600, 80, READY_WINDOWS, 5);
    @(negedge clk);
    queue_case(0, case_descs);
    for (int round = 0; round < 3; round++) begin
      wait_clk(400 + $urandom_range(1200));
      reg_write(REG_CONTROL, 32'h1);
      wait_clk(100 + $urandom_range(1500));
      reg_write(REG_CONTROL, 32'h0);
    end
    wait_drained();
    quiet();
  endtask

  // Descriptors offered while halted, then the halt lifted with every gate
  // closed, so that the first offer is taken in the cycle that desc_ready
  // rises.
  task automatic halt_while_idle();
    set_phase("halt while idle");
    load_case("small");
    quiet();
    reg_write(REG_CONTROL, 32'h1);
    wait_axil();
    @(negedge clk);
    queue_case(0, 4);
    wait_clk(300);
    reg_write(REG_CONTROL, 32'h0);
    wait_drained();
  endtask

  // The reject case needs a design that has built no table yet, so it
  // follows this reset.
  task automatic reset_clk_idle(input int cycles);
    set_phase("rst_n alone while idle");
    quiet();
    wait_clk(cycles);
    reset_clk_domain();
    reg_read(REG_STATUS);
    wait_clk(cycles);
  endtask

  task automatic reset_clk_busy(input int round);
    set_phase($sformatf("rst_n alone in traffic, round %0d", round));
    load_case("small");
    traffic(15, 40, 60 + $urandom_range(40), READY_RANDOM, 10);
    @(negedge clk);
    queue_case(0, case_descs);
    wait_clk(300 + $urandom_range(2500));
    reset_clk_domain();
    reg_read(REG_BLOCKS);
    @(negedge clk);
    queue_case(0, 8);
    wait_drained();
    quiet();
  endtask

  task automatic reset_reg_idle();
    set_phase("reg_rst_n alone while idle");
    quiet();
    reg_write(REG_AXI_ATTR, 32'h0000_0A5C);
    wait_axil();
    wait_clk(200);
    pulse_reg_rst();
    reg_read(REG_AXI_ATTR);
    wait_clk(100);
    load_case("small");
    @(negedge clk);
    queue_case(0, 4);
    wait_drained();
  endtask

  // The halt set before reg_rst_n is cleared by it, so traffic starts again
  // on the reset alone.
  task automatic reset_reg_busy(input int round);
    set_phase($sformatf("reg_rst_n alone in traffic, round %0d", round));
    load_case("small");
    traffic(15, 40, 70, READY_RANDOM, 20);
    @(negedge clk);
    queue_case(0, case_descs);
    wait_clk(300 + $urandom_range(1500));
    if (round == 0) begin
      reg_write(REG_CONTROL, 32'h1);
      wait_clk(200 + $urandom_range(600));
    end
    pulse_reg_rst();
    reg_read(REG_STATUS);
    wait_drained();
    quiet();
  endtask

  task automatic reset_both_busy();
    set_phase("both resets in traffic");
    load_case("small");
    traffic(15, 40, 70, READY_RANDOM, 20);
    @(negedge clk);
    queue_case(0, case_descs);
    wait_clk(300 + $urandom_range(2000));
    reset_both_domains();
    reg_read(REG_ID);
    @(negedge clk);
    queue_case(0, 8);
    wait_drained();
    quiet();
  endtask

  // Short memory latency brings read returns close to the gates' closing.
  task automatic short_latency(input string name);
    set_phase($sformatf("short read latency, %s", name));
    @(negedge clk);
    u_mem.latency_min = 2;
    u_mem.latency_max = 12;
    sweep_closing(name, 24, 12);
    @(negedge clk);
    u_mem.latency_min = 100;
    u_mem.latency_max = 150;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    string after_closing;
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    void'($value$plusargs("cases=%s", cases_dir));
    u_mem.lanes = LANES;

    fork
      begin
        repeat (REG_RST_CYCLES) @(posedge reg_clk);
        @(negedge clk);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (RST_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
    join
    comparing = 1'b1;

    // The first offer meets a design whose gates have all closed.
    idle_with_registers(200);
    sweep_closing("tiny", 64, 25);
    reset_clk_idle(200);
    sweep_closing("reject", 34, 17);
    idle_with_registers(3000);
    halt_while_idle();
    idle_gaps("small");
    busy("small", 400);
    short_latency("small");
    busy("errors", 200);
    idle_gaps("errors");
    halt_in_traffic("small");
    reset_clk_busy(0);
    reset_clk_busy(1);
    reset_reg_idle();
    reset_reg_busy(0);
    reset_reg_busy(1);
    reset_both_busy();
    sweep_closing("workload", 6, 5);
    idle_with_registers(2000);

    set_phase("end");
    wait_clk(50);
    $display("lockstep: %0d cycles compared, %0d descriptors taken, %0d lost at a reset edge, %0d register accesses",
             compared_cycles, accepted, lost_descs, axil_done);
    $display("lockstep: core gate of the design closed %0d times for %0d cycles, partition 0 gate for %0d cycles",
             core_closings, core_closed_cycles, part_closed_cycles);
    after_closing = "";
    foreach (offers_after_closing[k])
      after_closing = {after_closing, $sformatf(" %0d", offers_after_closing[k])};
    $display("lockstep: %0d offers taken with the core gate closed, of them 0 to 7 cycles after it closed:%s",
             offers_while_closed, after_closing);
    if (u_check.mismatches != 0)
      stop_run($sformatf("the reference copy gave %0d literal beats unlike the model", u_check.mismatches));
    if (open_copy_closed != 0)
      stop_run($sformatf("a gate of the reference copy closed in %0d cycles", open_copy_closed));
    if (core_closed_cycles == 0 || part_closed_cycles == 0 || offers_while_closed == 0)
      stop_run("the gates of the design never closed, or no offer met a closed gate");
    $display("LOCKSTEP PASS");
    $finish;
  end

endmodule
