// ============================================================================
// moguer_huf_gating_tb.sv : port behaviour across the core clock gate
// ============================================================================

`timescale 1ns/1ps

module moguer_huf_gating_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_ERROR       = 12'h00C;
  localparam logic [11:0] REG_ERROR_BLOCK = 12'h010;
  localparam logic [11:0] REG_BLOCKS      = 12'h014;
  localparam logic [11:0] REG_LITERALS    = 12'h018;
  localparam logic [11:0] REG_AXI_ATTR    = 12'h01C;

  localparam logic [31:0] ATTR_RESET      = 32'h0000_0003;
  localparam logic [31:0] ATTR_MASK       = 32'h0000_0F7F;

  localparam int RST_CYCLES     = 16;
  localparam int REG_RST_CYCLES = 4;
  localparam int HALT_LIMIT     = 4;
  localparam int RREADY_LIMIT   = 3;
  localparam int GAP_LAST       = 63;
  localparam int MAX_DESC       = 512;
  localparam int REJECTED       = -1;
  localparam int WAIT_LIMIT     = 20000;
  localparam int REG_LIMIT      = 200;

  // Gaps past the sweep, long enough for every gate to close
  localparam int LONG_GAPS [3]  = '{100, 400, 2000};

  // Offsets from a last beat, on both sides of the core gate closing
  localparam int OFFSETS [20]     = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 14, 16, 20, 24, 32, 48, 300};
  localparam int ATTR_OFFSETS [9] = '{0, 2, 3, 5, 8, 12, 20, 48, 300};
  localparam int REG_OFFSETS [14] = '{0, 1, 2, 3, 4, 5, 6, 8, 10, 12, 16, 24, 48, 300};
  localparam int ERROR_GAPS [10]  = '{0, 1, 2, 3, 4, 6, 8, 12, 24, 48};

  localparam logic [31:0] ATTRIBUTES [4] = '{32'h0000_0A5C, 32'h0000_0F7F, 32'h0000_0000, 32'h0000_0536};

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    period_ns = 0.952;
  logic   clk;
  logic   reg_clk;
  longint clk_cycle;

  // Both clocks change in one step, so a rising reg_clk edge is seen at the
  // clk edge that it shares as reg_clk already high.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk     = 1'b0;
    reg_clk = 1'b0;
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

  initial clk_cycle = 0;

  always @(posedge clk)
    clk_cycle <= clk_cycle + 1;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         rst_n;
  logic         reg_rst_n;

  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;

  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [11:0]  s_axil_awaddr;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_rvalid;
  logic         s_axil_rready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [5:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arlock;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic [3:0]   m_axi_arqos;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [5:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;

  logic         lit_valid;
  logic         lit_ready;
  logic [255:0] lit_data;
  logic [5:0]   lit_count;
  logic         lit_last;
  logic         lit_error;

  logic         scan_en;
  logic [53:0]  scan_in;
  logic [53:0]  scan_out;

  assign scan_en = 1'b0;
  assign scan_in = '0;

  moguer_huf dut (
    .clk            (clk),
    .reg_clk        (reg_clk),
    .rst_n          (rst_n),
    .reg_rst_n      (reg_rst_n),
    .desc_valid     (desc_valid),
    .desc_ready     (desc_ready),
    .desc_data      (desc_data),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arlock   (m_axi_arlock),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arqos    (m_axi_arqos),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .lit_valid      (lit_valid),
    .lit_ready      (lit_ready),
    .lit_data       (lit_data),
    .lit_count      (lit_count),
    .lit_last       (lit_last),
    .lit_error      (lit_error),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  huf_tb_axi_mem u_mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arsize  (m_axi_arsize),
    .arburst (m_axi_arburst),
    .arlock  (m_axi_arlock),
    .arcache (m_axi_arcache),
    .arprot  (m_axi_arprot),
    .arqos   (m_axi_arqos),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  huf_tb_lit_check u_check (
    .clk       (clk),
    .rst_n     (rst_n),
    .lit_valid (lit_valid),
    .lit_ready (lit_ready),
    .lit_data  (lit_data),
    .lit_count (lit_count),
    .lit_last  (lit_last),
    .lit_error (lit_error)
  );

  huf_tb_clock_check u_clocks (
    .clk        (clk),
    .rst_n      (rst_n),
    .desc_valid (desc_valid),
    .arvalid    (m_axi_arvalid),
    .arready    (m_axi_arready),
    .arid       (m_axi_arid),
    .rvalid     (m_axi_rvalid),
    .rready     (m_axi_rready),
    .rid        (m_axi_rid),
    .lit_valid  (lit_valid),
    .lit_ready  (lit_ready),
    .lit_last   (lit_last)
  );

  // ==========================================================================
  // Failures
  // ==========================================================================

  int    failures;
  string test_name;

  initial failures = 0;

  function automatic void fail(input string message);
    $error("%s", message);
    failures++;
  endfunction

  task automatic give_up(input string message);
    fail(message);
    $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Test case files
  // ==========================================================================

  string        cases_dir = "tests/cases";
  string        case_name;
  logic [31:0]  case_meta [0:7];
  logic [127:0] case_desc [0:MAX_DESC-1];
  logic [3:0]   case_cause [0:MAX_DESC-1];
  int           case_descs;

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
    $readmemh({dir, "/causes.hex"}, case_cause, 0, case_descs - 1);
    u_mem.load(dir, longint'(case_meta[3]), longint'(case_meta[2]), int'(case_meta[4]));
    u_check.load(dir, int'(case_meta[1]), case_descs);
    case_name = name;
  endtask

  // ==========================================================================
  // Descriptor fields
  // ==========================================================================

  typedef struct {
    int     block_type;
    bit     four;
    int     header_bytes;
    int     regen;
    int     comp;
    longint addr;
  } fields_t;

  function automatic fields_t parse(input logic [127:0] d);
    fields_t    f;
    logic [7:0] h [0:4];
    for (int i = 0; i < 5; i++)
      h[i] = d[40 + 8*i +: 8];
    f.addr       = longint'(d[39:0]);
    f.block_type = int'(h[0][1:0]);
    f.four       = (h[0][3:2] != 2'd0);
    case (h[0][3:2])
      2'd0, 2'd1: begin
        f.header_bytes = 3;
        f.regen        = int'(h[0][7:4]) | (int'(h[1][5:0]) << 4);
        f.comp         = int'(h[1][7:6]) | (int'(h[2]) << 2);
      end
      2'd2: begin
        f.header_bytes = 4;
        f.regen        = int'(h[0][7:4]) | (int'(h[1]) << 4) | (int'(h[2][1:0]) << 12);
        f.comp         = int'(h[2][7:2]) | (int'(h[3]) << 6);
      end
      default: begin
        f.header_bytes = 5;
        f.regen        = int'(h[0][7:4]) | (int'(h[1]) << 4) | (int'(h[2][5:0]) << 12);
        f.comp         = int'(h[2][7:6]) | (int'(h[3]) << 2) | (int'(h[4]) << 10);
      end
    endcase
    return f;
  endfunction

  // Raw block, refused by the first intake rule, needing no memory
  function automatic logic [127:0] made_up_reject();
    return {48'h0, 16'h0, 8'h01, 8'h40, 8'h00, 40'h12_3400_0000};
  endfunction

  // Compressed blocks of the case with no error and no rejection. Each
  // builds its own table, so they decode alike in any order.
  int compressed [$];

  task automatic find_compressed();
    fields_t f;
    compressed.delete();
    for (int i = 0; i < case_descs; i++) begin
      f = parse(case_desc[i]);
      if (f.block_type == 2 && !u_check.block_error[i] && !u_check.block_rejected[i])
        compressed.push_back(i);
    end
    if (compressed.size() < 8)
      $fatal(1, "case %s: only %0d error-free Compressed blocks", case_name, compressed.size());
  endtask

  // ==========================================================================
  // Descriptor driver and monitor
  // ==========================================================================

  int     offer_index;
  longint offer_cycle;
  longint accept_cycle;
  longint first_read_cycle;
  bit     read_watch;
  int     accepted_since_reset;
  int     accepted_number;
  int     lost_descs;

  initial begin
    desc_valid           = 1'b0;
    desc_data            = 'x;
    offer_cycle          = -1;
    accept_cycle         = -1;
    first_read_cycle     = -1;
    read_watch           = 1'b0;
    accepted_since_reset = 0;
    accepted_number      = -1;
    lost_descs           = 0;
  end

  task automatic accept(input int index, input logic [127:0] data);
    fields_t f;
    bit      rejected;
    f        = parse(data);
    rejected = (index == REJECTED) || u_check.block_rejected[index];
    if (!rejected)
      u_mem.add_range(f.addr >> 5, (f.addr + f.header_bytes + f.comp - 1) >> 5);
    u_check.expect_block(index);
    u_clocks.block_accepted(rejected, f.four);
    accept_cycle     = clk_cycle;
    accepted_number  = accepted_since_reset;
    first_read_cycle = -1;
    read_watch       = !rejected;
    accepted_since_reset++;
  endtask

  always @(posedge clk) begin
    bit take;
    take = (desc_valid === 1'b1) && (desc_ready === 1'b1);

    // first read request after the latest accepted descriptor
    if (read_watch && m_axi_arvalid === 1'b1) begin
      first_read_cycle = clk_cycle;
      read_watch       = 1'b0;
    end

    if (desc_valid === 1'b1 && offer_cycle < 0)
      offer_cycle = clk_cycle;

    // A descriptor taken at the edge that first samples rst_n low is lost.
    if (take) begin
      if (rst_n === 1'b0)
        lost_descs++;
      else
        accept(offer_index, desc_data);
      desc_valid <= 1'b0;
      desc_data  <= 'x;
    end

    if (rst_n === 1'b0) begin
      accepted_since_reset = 0;
      read_watch           = 1'b0;
      u_mem.clear_ranges();
    end
  end

  // Called at a falling clk edge. The offer is held until it is taken.
  task automatic offer(input int index);
    offer_index  = index;
    offer_cycle  = -1;
    accept_cycle = -1;
    desc_data    = (index == REJECTED) ? made_up_reject() : case_desc[index];
    desc_valid   = 1'b1;
  endtask

  task automatic wait_accept(input string what);
    longint start;
    start = clk_cycle;
    while (accept_cycle < 0) begin
      @(negedge clk);
      if (clk_cycle - start > WAIT_LIMIT)
        give_up($sformatf("%s: descriptor not taken after %0d cycles", what, WAIT_LIMIT));
    end
  endtask

  task automatic wait_first_read(input string what);
    longint start;
    start = clk_cycle;
    while (first_read_cycle < 0) begin
      @(negedge clk);
      if (clk_cycle - start > WAIT_LIMIT)
        give_up($sformatf("%s: no read request after %0d cycles", what, WAIT_LIMIT));
    end
  endtask

  // ==========================================================================
  // Literal ready and block ends
  // ==========================================================================

  // lit_ready is high while release_all is set, or until the design has
  // delivered release_limit blocks since the start.
  bit     release_all;
  longint release_limit;
  longint blocks_out;
  longint last_end_cycle;

  initial begin
    lit_ready      = 1'b0;
    release_all    = 1'b1;
    release_limit  = 0;
    blocks_out     = 0;
    last_end_cycle = -1;
  end

  always @(posedge clk) begin
    if (rst_n === 1'b1 && lit_valid === 1'b1 && lit_ready === 1'b1 && lit_last === 1'b1) begin
      blocks_out++;
      last_end_cycle = clk_cycle;
    end
    lit_ready <= release_all || (blocks_out < release_limit);
  end

  // Called at a falling clk edge while no block is leaving
  task automatic hold_output();
    release_all   = 1'b0;
    release_limit = blocks_out;
  endtask

  task automatic release_output();
    release_all = 1'b1;
  endtask

  task automatic release_one();
    release_limit = blocks_out + 1;
  endtask

  task automatic wait_delivered(input string what);
    longint start;
    start = clk_cycle;
    while (u_check.owed_count() != 0) begin
      @(negedge clk);
      if (clk_cycle - start > WAIT_LIMIT)
        give_up($sformatf("%s: %0d blocks still owed after %0d cycles", what, u_check.owed_count(), WAIT_LIMIT));
    end
  endtask

  task automatic wait_reads_done();
    longint start;
    start = clk_cycle;
    while (u_mem.pending_count() != 0 || m_axi_rvalid === 1'b1) begin
      @(negedge clk);
      if (clk_cycle - start > WAIT_LIMIT)
        give_up($sformatf("reads still outstanding after %0d cycles", WAIT_LIMIT));
    end
  endtask

  // Next block finished and shown at the literal port
  task automatic wait_shown(input string what);
    longint start;
    start = clk_cycle;
    while (lit_valid !== 1'b1) begin
      @(negedge clk);
      if (clk_cycle - start > WAIT_LIMIT)
        give_up($sformatf("%s: no literal beat after %0d cycles", what, WAIT_LIMIT));
    end
  endtask

  task automatic wait_released(input string what);
    longint start;
    start = clk_cycle;
    while (blocks_out < release_limit) begin
      @(negedge clk);
      if (clk_cycle - start > WAIT_LIMIT)
        give_up($sformatf("%s: released block not out after %0d cycles", what, WAIT_LIMIT));
    end
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Called at a falling clk edge. Returns at the falling edge before the
  // rising edge whose count is cycle.
  task automatic wait_until(input longint cycle);
    if (clk_cycle > cycle)
      fail($sformatf("bench: cycle %0d already past at cycle %0d", cycle, clk_cycle));
    while (clk_cycle < cycle)
      @(negedge clk);
  endtask

  // Block alone, delivered and checked
  task automatic send(input int index, input string what);
    @(negedge clk);
    offer(index);
    wait_accept(what);
    wait_delivered(what);
  endtask

  // ==========================================================================
  // Port rules
  // ==========================================================================

  // desc_ready while the bench has no reason for it to be low
  bit   ready_watch;
  logic rst_low_q;
  int   release_age;

  initial begin
    ready_watch = 1'b0;
    rst_low_q   = 1'b0;
    release_age = 0;
  end

  always @(posedge clk) begin
    if (ready_watch && rst_n === 1'b1 && desc_ready !== 1'b1)
      fail($sformatf("ready: desc_ready low at cycle %0d with the design idle or one block in flight and not halted",
                     clk_cycle));

    if (rst_low_q) begin
      if (desc_ready !== 1'b0 || m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0 || lit_valid !== 1'b0)
        fail("reset: desc_ready, m_axi_arvalid, m_axi_rready or lit_valid high while rst_n is asserted");
    end else if (release_age >= RREADY_LIMIT && m_axi_rready !== 1'b1) begin
      fail("m_axi_rready low outside reset");
    end

    rst_low_q   <= (rst_n === 1'b0);
    release_age <= (rst_n === 1'b1) ? release_age + 1 : 0;
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  bit          aw_done;
  bit          w_done;
  bit          b_done;
  bit          ar_done;
  bit          r_done;
  longint      b_cycle;
  logic [31:0] r_data;

  initial begin
    s_axil_awvalid = 1'b0;
    s_axil_awaddr  = 'x;
    s_axil_wvalid  = 1'b0;
    s_axil_wdata   = 'x;
    s_axil_wstrb   = 'x;
    s_axil_bready  = 1'b1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 'x;
    s_axil_rready  = 1'b1;
  end

  always @(posedge clk) begin
    if (reg_clk === 1'b1 && reg_rst_n === 1'b1) begin
      if (s_axil_awvalid && s_axil_awready === 1'b1)
        aw_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready === 1'b1)
        w_done = 1'b1;
      if (s_axil_bvalid === 1'b1 && s_axil_bready) begin
        b_done  = 1'b1;
        b_cycle = clk_cycle;
        if (s_axil_bresp !== 2'b00)
          fail("axil: write answered other than OKAY");
      end
      if (s_axil_arvalid && s_axil_arready === 1'b1)
        ar_done = 1'b1;
      if (s_axil_rvalid === 1'b1 && s_axil_rready) begin
        r_done = 1'b1;
        r_data = s_axil_rdata;
        if (s_axil_rresp !== 2'b00)
          fail("axil: read answered other than OKAY");
      end
    end
  end

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    int waited;
    @(negedge clk);
    aw_done        = 1'b0;
    w_done         = 1'b0;
    b_done         = 1'b0;
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = addr;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    waited         = 0;
    while (!b_done) begin
      @(negedge clk);
      if (aw_done)
        s_axil_awvalid = 1'b0;
      if (w_done)
        s_axil_wvalid = 1'b0;
      if (++waited > REG_LIMIT)
        give_up($sformatf("axil: write of 0x%03h not answered", addr));
    end
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    int waited;
    @(negedge clk);
    ar_done        = 1'b0;
    r_done         = 1'b0;
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = addr;
    waited         = 0;
    while (!r_done) begin
      @(negedge clk);
      if (ar_done)
        s_axil_arvalid = 1'b0;
      if (++waited > REG_LIMIT)
        give_up($sformatf("axil: read of 0x%03h not answered", addr));
    end
    data = r_data;
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     what, addr, data, expected, mask));
  endtask

  task automatic check_counters(input string what);
    expect_reg(REG_BLOCKS,   32'(u_check.delivered_blocks),   32'hFFFF_FFFF, {what, " BLOCKS"});
    expect_reg(REG_LITERALS, 32'(u_check.delivered_literals), 32'hFFFF_FFFF, {what, " LITERALS"});
  endtask

  // Busy clear, nothing queued, no slot in use
  task automatic check_idle_status(input bit halted, input string what);
    expect_reg(REG_STATUS, {30'h0, halted, 1'b0}, 32'h0000_FF73, {what, " STATUS"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Resets change at a falling clk edge. rst_n is sampled low at exactly
  // cycles rising edges and is first sampled high at the edge after the
  // returned falling edge.
  task automatic pulse_rst(input int cycles);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_reg_rst(input int cycles);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    @(negedge clk);
    reg_rst_n = 1'b1;
  endtask

  int lanes;

  task automatic start_run();
    logic [31:0] id;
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
    wait_clk(8);
    reg_read(REG_ID, id);
    if (id[31:16] !== 16'h4846)
      fail($sformatf("ID reads 0x%08h", id));
    lanes          = int'(id[7:0]);
    u_mem.lanes    = lanes;
    u_clocks.lanes = lanes;
    ready_watch    = 1'b1;
  endtask

  // ==========================================================================
  // Wake-up reference
  // ==========================================================================

  // Cycles from the edge that takes each block to its first read request,
  // with the previous block finished and held at the literal port, so that
  // the core gate is open when the descriptor arrives.
  int  reference [int];

  task automatic measure_references();
    int index;
    @(negedge clk);
    hold_output();
    offer(compressed[compressed.size() - 1]);
    wait_accept("reference, first held block");
    for (int k = 0; k < compressed.size(); k++) begin
      index = compressed[k];
      wait_shown("reference");
      repeat (k % 4) @(negedge clk);
      offer(index);
      wait_accept($sformatf("reference, block %0d", index));
      if (accept_cycle != offer_cycle)
        fail($sformatf("reference: block %0d taken %0d cycles after its offer", index, accept_cycle - offer_cycle));
      wait_first_read($sformatf("reference, block %0d", index));
      reference[index] = int'(first_read_cycle - accept_cycle);

      // previous block out, so that only the new one is left at the port
      release_one();
      wait_released("reference");
    end
    release_output();
    wait_delivered("reference");
  endtask

  function automatic int reference_of(input int index);
    if (!reference.exists(index))
      $fatal(1, "bench: no reference for block %0d", index);
    return reference[index];
  endfunction

  task automatic check_wake(input int index, input string what);
    wait_first_read(what);
    if (first_read_cycle - accept_cycle != longint'(reference_of(index)))
      fail($sformatf("%s: first read %0d cycles after the block was taken, %0d with the gates held open",
                     what, first_read_cycle - accept_cycle, reference_of(index)));
  endtask

  // ==========================================================================
  // Test: offers after idle gaps
  // ==========================================================================

  task automatic test_gaps();
    int     index;
    int     gap;
    int     gaps [$];
    longint target;
    int     least;
    int     most;

    load_case("small");
    find_compressed();
    measure_references();

    least = 1 << 30;
    most  = 0;
    foreach (reference[i]) begin
      least = (reference[i] < least) ? reference[i] : least;
      most  = (reference[i] > most) ? reference[i] : most;
    end
    $display("gaps: %0d blocks take their first read %0d to %0d cycles after intake with the gates open",
             reference.size(), least, most);

    for (int g = 0; g <= GAP_LAST; g++)
      gaps.push_back(g);
    foreach (LONG_GAPS[i])
      gaps.push_back(LONG_GAPS[i]);

    // The gap counts cycles from the last beat of the previous block to the
    // edge that first sees the offer, less one.
    @(negedge clk);
    offer(compressed[0]);
    wait_accept("gaps, first block");
    wait_delivered("gaps, first block");
    foreach (gaps[n]) begin
      gap    = gaps[n];
      index  = compressed[(n + 1) % compressed.size()];
      target = last_end_cycle + 1 + longint'(gap);
      wait_until(target);
      offer(index);
      wait_accept($sformatf("gap %0d", gap));
      if (offer_cycle != target || accept_cycle != target)
        fail($sformatf("gap %0d: block %0d offered at cycle %0d and taken at %0d, expected both at %0d",
                       gap, index, offer_cycle, accept_cycle, target));
      check_wake(index, $sformatf("gap %0d, block %0d", gap, index));
      wait_delivered($sformatf("gap %0d", gap));
    end
    wait_reads_done();
    wait_clk(40);
    check_idle_status(1'b0, "gaps end");
    check_counters("gaps end");
    $display("gaps: %0d blocks offered 0 to %0d cycles after the previous last beat, and after %0d, %0d and %0d",
             gaps.size(), GAP_LAST, LONG_GAPS[0], LONG_GAPS[1], LONG_GAPS[2]);
  endtask

  // ==========================================================================
  // Test: halt and attributes while idle
  // ==========================================================================

  // Writes CONTROL.halt with a descriptor offered, checks that desc_ready
  // falls in time and that the offer waits, then clears the halt. Returns
  // the cycles from each write response to the fall and to the offer taken.
  task automatic halt_and_clear(input int index, input bit idle, output int fall, output int rise,
                                input string what);
    longint start;
    ready_watch = 1'b0;
    reg_write(REG_CONTROL, 32'h1);
    start = b_cycle;
    fall  = -1;
    while (clk_cycle <= start + HALT_LIMIT + 1) begin
      @(posedge clk);
      if (fall < 0 && desc_ready === 1'b0)
        fall = int'(clk_cycle - start);
    end
    @(negedge clk);
    if (fall < 0 || fall > HALT_LIMIT)
      fail($sformatf("%s: desc_ready not low within %0d cycles of the CONTROL.halt write response", what, HALT_LIMIT));
    offer(index);
    repeat (60) begin
      @(posedge clk);
      if (desc_ready !== 1'b0)
        fail($sformatf("%s: desc_ready high while halted", what));
    end
    if (idle)
      check_idle_status(1'b1, {what, " halted"});
    else
      expect_reg(REG_STATUS, 32'h2, 32'h0000_0002, {what, " halted"});
    if (accept_cycle >= 0)
      fail($sformatf("%s: descriptor taken while halted", what));
    reg_write(REG_CONTROL, 32'h0);
    start = b_cycle;
    wait_accept({what, " after the halt is cleared"});
    rise = int'(accept_cycle - start);
    ready_watch = 1'b1;
  endtask

  task automatic test_control();
    int          fall_open;
    int          rise_open;
    int          fall;
    int          rise;
    int          n;
    int          offset;
    logic [31:0] value;

    load_case("small");
    find_compressed();
    measure_references();

    // idle status and counters, gates closed
    wait_clk(200);
    check_idle_status(1'b0, "control, idle");
    check_counters("control, idle");

    // halt with a finished block held at the literal port
    @(negedge clk);
    hold_output();
    offer(compressed[0]);
    wait_accept("control, held block");
    wait_shown("control, held block");
    wait_clk(20);
    expect_reg(REG_STATUS, 32'h1, 32'h0000_0073, "control, block waiting at the literal port");
    halt_and_clear(compressed[1], 1'b0, fall_open, rise_open, "control, gates open");
    check_wake(compressed[1], "control, gates open");
    release_output();
    wait_delivered("control, gates open");
    $display("control: with the gates open desc_ready falls at the halt write response + %0d and an offer is taken at the clear's + %0d",
             fall_open, rise_open);

    // halt written in each cycle around the core gate closing, and later
    n = 2;
    foreach (OFFSETS[i]) begin
      offset = OFFSETS[i];
      send(compressed[n % compressed.size()], "control, block before the halt");
      n++;
      wait_until(last_end_cycle + 1 + longint'(offset));
      halt_and_clear(compressed[n % compressed.size()], offset >= 48, fall, rise,
                     $sformatf("control, halt %0d cycles after the last beat", offset));
      if (fall != fall_open || rise != rise_open)
        fail($sformatf("control: halt %0d cycles after the last beat falls after %0d and rises after %0d, with the gates open %0d and %0d",
                       offset, fall, rise, fall_open, rise_open));
      check_wake(compressed[n % compressed.size()], $sformatf("control, wake after the halt at %0d", offset));
      wait_delivered("control, after the halt");
      n++;
    end
    wait_clk(200);
    check_idle_status(1'b0, "control, after the halts");
    check_counters("control, after the halts");

    // AXI_ATTR written while idle, offer in the cycle after the write response
    foreach (ATTR_OFFSETS[i]) begin
      value = ATTRIBUTES[i % 4];
      send(compressed[n % compressed.size()], "control, block before the attribute write");
      n++;
      wait_until(last_end_cycle + 1 + longint'(ATTR_OFFSETS[i]));
      reg_write(REG_AXI_ATTR, value);
      u_mem.attr_expect = value[11:0];
      u_mem.attr_check  = 1'b1;
      offer(compressed[n % compressed.size()]);
      wait_accept("control, block after the attribute write");
      check_wake(compressed[n % compressed.size()], "control, block after the attribute write");
      wait_delivered("control, block after the attribute write");
      n++;
      expect_reg(REG_AXI_ATTR, value, 32'hFFFF_FFFF, "control, AXI_ATTR read back");
    end
    reg_write(REG_AXI_ATTR, ATTR_RESET);
    u_mem.attr_expect = ATTR_RESET[11:0];

    // counters after a wake from a long idle time
    wait_clk(500);
    send(compressed[n % compressed.size()], "control, wake for the counters");
    wait_reads_done();
    wait_clk(40);
    check_idle_status(1'b0, "control end");
    check_counters("control end");
  endtask

  // ==========================================================================
  // Test: resets while idle
  // ==========================================================================

  // rst_n alone for its minimum length, starting at the falling edge before
  // cycle start, with a descriptor offered in the first cycle after it.
  // Returns the cycles from the first edge that samples rst_n high to the
  // edge that takes the offer.
  task automatic reset_and_offer(input longint start, input int index, output int taken, input string what);
    longint released;
    wait_until(start);
    ready_watch = 1'b0;
    pulse_rst(RST_CYCLES);
    offer(index);
    released = clk_cycle;
    wait_accept(what);
    taken = int'(accept_cycle - released);
    ready_watch = 1'b1;
  endtask

  task automatic test_resets();
    int          taken_open;
    int          taken;
    int          n;
    int          first_number;
    int          offset;
    bit          halted;
    logic [31:0] value;
    logic [31:0] attribute;
    fields_t     f;

    load_case("small");
    find_compressed();
    measure_references();

    // registers that rst_n keeps
    attribute = 32'h0000_0A5C;
    reg_write(REG_AXI_ATTR, attribute);
    u_mem.attr_expect = attribute[11:0];
    u_mem.attr_check  = 1'b1;
    first_number = accepted_since_reset;
    send(REJECTED, "resets, refused descriptor");
    wait_clk(20);
    expect_reg(REG_ERROR, 32'h1, 32'hFFFF_FFFF, "resets, refusal");
    expect_reg(REG_ERROR_BLOCK, 32'(first_number), 32'hFFFF_FFFF, "resets, refusal");

    // rst_n with a block in flight, every gate open
    n = 0;
    @(negedge clk);
    offer(compressed[n]);
    wait_accept("resets, block in flight");
    wait_first_read("resets, block in flight");
    wait_clk(100);
    @(negedge clk);
    reset_and_offer(clk_cycle, compressed[n + 1], taken_open, "resets, gates open");
    check_wake(compressed[n + 1], "resets, gates open");
    wait_delivered("resets, gates open");
    n += 2;
    $display("resets: after rst_n in mid-traffic an offer in the first cycle is taken %0d cycles after release", taken_open);

    // rst_n alone while idle, starting in each cycle around the gate closing
    foreach (OFFSETS[i]) begin
      offset = OFFSETS[i];
      send(compressed[n % compressed.size()], "resets, block before rst_n");
      n++;
      reset_and_offer(last_end_cycle + 1 + longint'(offset), compressed[n % compressed.size()], taken,
                      $sformatf("resets, rst_n %0d cycles after the last beat", offset));
      if (taken != taken_open)
        fail($sformatf("resets: rst_n %0d cycles after the last beat, offer taken %0d cycles after release, %0d in mid-traffic",
                       offset, taken, taken_open));
      check_wake(compressed[n % compressed.size()], $sformatf("resets, wake after rst_n at %0d", offset));
      wait_delivered("resets, block after rst_n");
      f = parse(case_desc[compressed[n % compressed.size()]]);
      if (u_check.delivered_blocks != 1 || u_check.delivered_literals != longint'(f.regen))
        fail("resets: bench counters wrong after rst_n");
      n++;
    end

    // rst_n while idle with no offer, then a wake
    wait_clk(300);
    @(negedge clk);
    ready_watch = 1'b0;
    pulse_rst(RST_CYCLES);
    wait_clk(8);
    @(negedge clk);
    ready_watch = 1'b1;
    wait_clk(300);
    check_idle_status(1'b0, "resets, idle after rst_n");
    expect_reg(REG_BLOCKS,      32'h0, 32'hFFFF_FFFF, "resets, BLOCKS after rst_n");
    expect_reg(REG_LITERALS,    32'h0, 32'hFFFF_FFFF, "resets, LITERALS after rst_n");
    expect_reg(REG_ERROR,       32'h1, 32'hFFFF_FFFF, "resets, ERROR kept through rst_n");
    expect_reg(REG_ERROR_BLOCK, 32'(first_number), 32'hFFFF_FFFF, "resets, ERROR_BLOCK kept through rst_n");
    expect_reg(REG_AXI_ATTR,    attribute, 32'hFFFF_FFFF, "resets, AXI_ATTR kept through rst_n");
    send(compressed[n % compressed.size()], "resets, wake after an idle rst_n");
    n++;
    wait_reads_done();
    wait_clk(40);
    check_idle_status(1'b0, "resets, after the wake");
    check_counters("resets, after the wake");

    // reg_rst_n alone while idle, halted or not, with an offer and a
    // register read in the first cycle after it
    foreach (REG_OFFSETS[i]) begin
      offset = REG_OFFSETS[i];
      halted = (i % 2 == 1);
      reg_write(REG_AXI_ATTR, attribute);
      u_mem.attr_expect = attribute[11:0];
      send(REJECTED, "resets, refusal before reg_rst_n");

      // halt written while the block is in flight, so that the gap still
      // counts from its last beat
      @(negedge clk);
      offer(compressed[n % compressed.size()]);
      wait_accept("resets, block before reg_rst_n");
      if (halted) begin
        ready_watch = 1'b0;
        reg_write(REG_CONTROL, 32'h1);
      end
      wait_delivered("resets, block before reg_rst_n");
      n++;
      wait_until(last_end_cycle + 1 + longint'(offset));
      while (reg_clk !== 1'b1)
        @(negedge clk);
      ready_watch = !halted;
      if (halted)
        offer(compressed[n % compressed.size()]);
      u_mem.attr_check = 1'b0;
      pulse_reg_rst(REG_RST_CYCLES);
      u_mem.attr_expect = ATTR_RESET[11:0];
      u_mem.attr_check  = 1'b1;
      if (!halted)
        offer(compressed[n % compressed.size()]);
      fork
        begin
          wait_accept($sformatf("resets, offer after reg_rst_n at %0d", offset));
          check_wake(compressed[n % compressed.size()], $sformatf("resets, wake after reg_rst_n at %0d", offset));
        end
        begin
          reg_read(REG_CONTROL, value);
          if (value !== 32'h0)
            fail($sformatf("resets: CONTROL 0x%08h in the first read after reg_rst_n", value));
        end
      join
      ready_watch = 1'b1;
      wait_delivered("resets, block after reg_rst_n");
      n++;
      wait_clk(20);
      expect_reg(REG_AXI_ATTR,    ATTR_RESET, 32'hFFFF_FFFF, "resets, AXI_ATTR after reg_rst_n");
      expect_reg(REG_ERROR,       32'h0, 32'hFFFF_FFFF, "resets, ERROR after reg_rst_n");
      expect_reg(REG_ERROR_BLOCK, 32'h0, 32'hFFFF_FFFF, "resets, ERROR_BLOCK after reg_rst_n");
      check_idle_status(1'b0, "resets, after reg_rst_n");
      check_counters("resets, counters kept through reg_rst_n");
    end
  endtask

  // ==========================================================================
  // Test: errors before idle gaps
  // ==========================================================================

  task automatic test_errors();
    int          failing [$];
    int          gap;
    int          good;
    int          index;
    int          number;
    int          kinds;
    logic [31:0] value;
    logic [31:0] block;
    logic [3:0]  cause;
    fields_t     f;

    load_case("errors");
    find_compressed();
    measure_references();

    // Compressed blocks whose stream or read is in error
    kinds = 0;
    for (int i = 0; i < case_descs; i++) begin
      f = parse(case_desc[i]);
      if (!u_check.block_rejected[i] && f.block_type == 2 && case_cause[i][3:2] != 2'b00) begin
        failing.push_back(i);
        kinds |= int'(case_cause[i][3:2]);
      end
    end
    if (kinds != 3)
      $fatal(1, "errors case: no block with a stream error or none with a read error");
    failing.push_back(REJECTED);

    good = 0;
    foreach (failing[i]) begin
      foreach (ERROR_GAPS[k]) begin
        index = failing[i];
        gap   = ERROR_GAPS[k];
        cause = (index == REJECTED) ? 4'h1 : case_cause[index];
        send(index, $sformatf("errors, block %0d", index));
        number = accepted_number;

        // good block after the gap, offered as the gate closes or later
        wait_until(last_end_cycle + 1 + longint'(gap));
        offer(compressed[good % compressed.size()]);
        wait_accept("errors, block after the gap");
        check_wake(compressed[good % compressed.size()], $sformatf("errors, wake %0d cycles after block %0d", gap, index));
        wait_delivered("errors, block after the gap");
        good++;
        wait_reads_done();
        wait_clk(20);

        reg_read(REG_ERROR, value);
        reg_read(REG_ERROR_BLOCK, block);
        if (value !== 32'(cause))
          fail($sformatf("errors: block %0d, wake after %0d cycles: ERROR 0x%08h, expected 0x%01h",
                         index, gap, value, cause));
        if (block !== 32'(number))
          fail($sformatf("errors: block %0d, wake after %0d cycles: ERROR_BLOCK %0d, expected %0d",
                         index, gap, block, number));
        reg_write(REG_ERROR, 32'hF);

        // nothing recorded a second time across a long idle time and a wake
        wait_clk(300);
        expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, "errors, ERROR after clearing, idle");
        send(compressed[good % compressed.size()], "errors, second wake");
        good++;
        wait_reads_done();
        wait_clk(20);
        expect_reg(REG_ERROR, 32'h0, 32'hFFFF_FFFF, $sformatf("errors, ERROR after the wake that follows block %0d", index));
        expect_reg(REG_ERROR_BLOCK, 32'(number), 32'hFFFF_FFFF, "errors, ERROR_BLOCK after the second wake");
      end
    end
    check_idle_status(1'b0, "errors end");
    check_counters("errors end");
    $display("errors: %0d failing blocks and a refusal, each followed by idle gaps of 0 to 48 cycles", failing.size() - 1);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  longint watchdog_cycles = 600000;

  always @(posedge clk) begin
    if (clk_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  initial begin
    rst_n     = 1'b0;
    reg_rst_n = 1'b0;
    void'($value$plusargs("cases=%s", cases_dir));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "gaps";
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    start_run();
    case (test_name)
      "gaps":    test_gaps();
      "control": test_control();
      "resets":  test_resets();
      "errors":  test_errors();
      default:   $fatal(1, "unknown test %s", test_name);
    endcase

    wait_clk(20);
    if (u_check.owed_count() != 0)
      fail($sformatf("%0d blocks still owed at the end", u_check.owed_count()));
    $display("test %s ran %0d clk cycles, %0d descriptors lost at a reset edge", test_name, clk_cycle, lost_descs);
    if (failures == 0 && u_check.mismatches == 0 && u_clocks.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
