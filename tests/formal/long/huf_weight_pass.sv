// ============================================================================
// huf_weight_pass.sv : byte supply of the FSE weight pass
// ============================================================================

module huf_weight_pass
  import huf_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              wd_job_valid,
  input  logic [ADDR_W-1:0] wd_job_addr,
  input  logic              wd_req_ready,
  input  logic              wd_rsp_valid,
  input  logic [DATA_W-1:0] wd_rsp_data,
  input  logic              wd_rsp_error,
  input  logic              ws_take,
  input  logic              set_load_next,
  input  logic              set_load
);

  logic                     wd_job_ready;
  logic                     wd_done_valid;
  logic [7:0]               wd_done_size;
  logic                     wd_done_error;
  logic                     wd_req_valid;
  logic [LINE_W-1:0]        wd_req_line;
  logic                     ws_full;
  logic                     ws_valid;
  logic [3:0]               ws_max_bits;
  logic [MAX_SYMBOLS*8-1:0] set_sorted;
  logic [12*9-1:0]          ws_rank_count;
  logic                     gate_open;

  // functional mode
  logic                     scan_en;
  assign scan_en = 1'b0;

  // jobs, takes, set loads, request ready and read data left free
  huf_weight_dec u_weight_dec (.*);

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic       started;
  logic [1:0] reset_length;

  initial started      = 1'b0;
  initial reset_length = '0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (!started)
      assume (!rst_n);
  end

  // The interface holds a core reset for 16 cycles. The proof asks for two,
  // the fewest that carry a reset through the closed gate.
  always @(posedge clk) begin
    if (rst_n)
      reset_length <= '0;
    else if (reset_length != 2'd2)
      reset_length <= reset_length + 2'd1;
  end

  always @(*) begin
    if (reset_length == 2'd1)
      assume (!rst_n);
  end

  // ==========================================================================
  // Reads in flight
  // ==========================================================================

  // Only the weight decoder reads with ID 32, and the interconnect returns
  // one ID in request order, so response k answers request k and none comes
  // unasked. The core reset is also the interconnect's ARESETn, so no read
  // issued before a reset returns after it.
  logic [3:0] outstanding;
  logic       request_taken;

  assign request_taken = wd_req_valid && wd_req_ready;

  always @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else
      outstanding <= outstanding + 4'(request_taken) - 4'(wd_rsp_valid);
  end

  always @(*) begin
    if (started && rst_n && wd_rsp_valid)
      assume (outstanding != '0);
  end

  // ==========================================================================
  // Decoder state
  // ==========================================================================

  // Positions in the decoders' state lists. The enumerations are local to
  // the RTL modules, and the frontend takes no hierarchical name of a value.
  localparam logic [3:0] MAIN_IDLE   = 4'd0;
  localparam logic [3:0] MAIN_LINE0  = 4'd1;
  localparam logic [3:0] MAIN_ROOT   = 4'd2;
  localparam logic [3:0] MAIN_SIZE   = 4'd3;
  localparam logic [3:0] MAIN_HEADER = 4'd4;
  localparam logic [3:0] MAIN_PASS   = 4'd5;
  localparam logic [3:0] MAIN_TOTAL  = 4'd6;
  localparam logic [3:0] MAIN_FLUSH  = 4'd12;
  localparam logic [3:0] MAIN_DRAIN  = 4'd13;
  localparam logic [3:0] MAIN_FINISH = 4'd14;
  localparam logic [3:0] FSE_IDLE    = 4'd0;
  localparam logic [3:0] FSE_READY   = 4'd9;
  localparam logic [3:0] FSE_MARK    = 4'd10;
  localparam logic [3:0] FSE_INIT1   = 4'd11;
  localparam logic [3:0] FSE_INIT2   = 4'd12;
  localparam logic [3:0] FSE_RUN     = 4'd14;

  logic [3:0] main_state;
  logic [3:0] fse_state;
  logic [4:0] fill;
  logic       field_step;
  logic       header_start;
  logic       pass_start;
  logic       table_done;
  logic       direct;
  logic       port_forward;
  logic [7:0] port_position;
  logic [7:0] port_limit;
  logic [2:0] lines_in;
  logic [2:0] request_index;
  logic [2:0] last_line;
  logic [7:0] last_position;
  logic       tree_start;

  assign main_state    = u_weight_dec.main_state;
  assign fse_state     = u_weight_dec.u_fse.state;
  assign fill          = u_weight_dec.u_fse.fill;
  assign field_step    = u_weight_dec.u_fse.field_step;
  assign header_start  = u_weight_dec.fse_header_start;
  assign pass_start    = u_weight_dec.fse_pass_start;
  assign table_done    = u_weight_dec.fse_table_done;
  assign direct        = u_weight_dec.direct;
  assign port_forward  = u_weight_dec.port_forward;
  assign port_position = u_weight_dec.port_position;
  assign port_limit    = u_weight_dec.port_limit;
  assign lines_in      = u_weight_dec.lines_in;
  assign request_index = u_weight_dec.request_index;
  assign last_line     = u_weight_dec.last_line;

  // the byte that the backward pass starts from
  assign last_position = {3'd0, u_weight_dec.offset} + u_weight_dec.root_byte;

  // before the tree size is known
  assign tree_start = (main_state == MAIN_LINE0) || (main_state == MAIN_ROOT) || (main_state == MAIN_SIZE);

  // ==========================================================================
  // Line bookkeeping
  // ==========================================================================

  // lines stored or in flight
  always @(*) begin
    if (started && rst_n) begin
      assert ({1'b0, lines_in} + outstanding == {1'b0, request_index});
      assert ((main_state == MAIN_IDLE) || u_weight_dec.gate_en_q);
      assert (!wd_req_valid || ((main_state != MAIN_IDLE) && (request_index <= last_line)));

      if (main_state == MAIN_IDLE)
        assert ((outstanding == '0) && (request_index <= 3'd5));
      else
        assert ((last_line <= 3'd4) && ({1'b0, request_index} <= {1'b0, last_line} + 4'd1));

      if (tree_start)
        assert (last_line == '0);

      if ((main_state != MAIN_IDLE) && (main_state != MAIN_LINE0))
        assert (lines_in != '0);

      if ((main_state != MAIN_IDLE) && !tree_start && !wd_req_valid)
        assert ({1'b0, request_index} == {1'b0, last_line} + 4'd1);

      if (main_state == MAIN_FINISH)
        assert (!wd_req_valid && (outstanding == '0));
    end
  end

  // gate open after reset begins
  always @(*) begin
    if (started && (reset_length != '0))
      assert (u_weight_dec.gate_en_q);
  end

  // ==========================================================================
  // Decoder handover
  // ==========================================================================

  // FSE decoder against main state
  always @(*) begin
    if (started && rst_n) begin
      assert (main_state <= MAIN_FINISH);

      if (tree_start || (main_state == MAIN_IDLE) || (main_state == MAIN_FINISH))
        assert ((fse_state == FSE_IDLE) && !pass_start && !table_done);

      if (direct)
        assert ((fse_state == FSE_IDLE) && !header_start && !pass_start);

      if (header_start)
        assert ((main_state == MAIN_HEADER) && (fse_state == FSE_IDLE));

      if (main_state == MAIN_HEADER)
        assert (!direct);

      if (table_done)
        assert (fse_state == FSE_READY);

      if (pass_start)
        assert ((main_state == MAIN_PASS) && (fse_state == FSE_READY) && !port_forward &&
                (port_position == last_position) && (port_limit != '0));

      if ((main_state == MAIN_PASS) && !direct)
        assert (!port_forward && (port_limit != '0));

      if ((main_state == MAIN_PASS) && !direct && u_weight_dec.emit_valid && u_weight_dec.emit_final)
        assert ((fse_state == FSE_READY) && !pass_start);

      if ((main_state >= MAIN_TOTAL) && (main_state <= MAIN_FLUSH) && !direct)
        assert ((fse_state == FSE_READY) && !pass_start && !port_forward && (port_limit != '0));
    end
  end

  // ==========================================================================
  // Backward pass
  // ==========================================================================

  // last line present after the mark
  always @(*) begin
    if (started && rst_n) begin
      if (fse_state >= FSE_MARK)
        assert (((main_state == MAIN_PASS) || (main_state == MAIN_DRAIN)) && !direct && !port_forward &&
                (port_position <= last_position) && (port_limit != '0));

      if (fse_state == FSE_MARK)
        assert (port_position == last_position);

      if (fse_state >= FSE_INIT1)
        assert (last_position[7:5] < lines_in);

      if ((fse_state >= FSE_INIT2) && (fse_state <= FSE_RUN))
        assert (fill >= 5'd8);
    end
  end

  // ==========================================================================
  // Property
  // ==========================================================================

  // the pass never waits for a byte
  always @(*) begin
    if (started && rst_n && (fse_state == FSE_RUN))
      assert (field_step);
  end

endmodule
