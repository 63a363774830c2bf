// ============================================================================
// huf_scheduler_count.sv : stream counts that reach the lanes
// ============================================================================

module huf_scheduler_count
  import huf_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        dq_valid,
  input  logic                        dq_rejected,
  input  logic                        dq_treeless,
  input  logic                        dq_four,
  input  logic [REGEN_W-1:0]          dq_regen,
  input  logic [SIZE_W-1:0]           dq_comp,
  input  logic [15:0]                 dq_s1,
  input  logic [15:0]                 dq_s2,
  input  logic [15:0]                 dq_s3,
  input  logic [ADDR_W-1:0]           dq_addr,
  input  logic [2:0]                  dq_hdr_len,
  input  logic [15:0]                 dq_seq,
  input  logic [2:0]                  dq_queued,
  input  logic                        ord_ready,
  input  logic                        rd_start,
  input  logic                        rd_finish,
  input  logic [LANE_W-1:0]           rd_slot,
  input  logic                        wd_job_ready,
  input  logic                        wd_done_valid,
  input  logic [7:0]                  wd_done_size,
  input  logic                        wd_done_error,
  input  logic                        bld_ready,
  input  logic                        bld_done,
  input  logic                        bld_error,
  input  logic [PARTS*LANES-1:0]      part_idle,
  input  logic [PARTS-1:0]            part_fetch_req,
  input  logic [PARTS-1:0]            part_fetch_credit,
  input  logic [PARTS-1:0]            part_lw_valid,
  input  logic [PARTS-1:0]            part_lw_credit,
  input  logic [PARTS-1:0]            part_sent,
  input  logic [PARTS-1:0]            str_done_valid,
  input  logic [PARTS*LANE_W-1:0]     str_done_slot,
  input  logic [PARTS-1:0]            str_done_error,
  input  logic                        axi_err_valid,
  input  logic [AXI_ID_W-1:0]         axi_err_id,
  input  logic                        count_beat,
  input  logic [5:0]                  count_value,
  input  logic                        count_block
);

  logic                        dq_ready;
  logic                        ord_valid;
  logic                        ord_null;
  logic [LANE_W-1:0]           ord_slot;
  logic [REGEN_W-1:0]          ord_count;
  logic                        ord_four;
  logic [LANES-1:0]            slot_done;
  logic [LANES-1:0]            slot_error;
  logic                        wd_job_valid;
  logic [ADDR_W-1:0]           wd_job_addr;
  logic                        bld_valid;
  logic [LANE_W-1:0]           bld_slot;
  logic                        bld_take;
  logic [PARTS-1:0]            cmd_valid;
  logic [LANE_W-1:0]           cmd_lane;
  logic [PARTS*ADDR_W-1:0]     cmd_addr;
  logic [PARTS*SIZE_W-1:0]     cmd_size;
  logic [PARTS*COUNT_W-1:0]    cmd_count;
  logic                        cmd_error;
  logic [PARTS-1:0]            part_clk_en;
  logic [3:0]                  err_event;
  logic [15:0]                 err_seq;
  logic                        status_busy;
  logic [LANES-1:0]            status_slots;
  logic [31:0]                 count_blocks;
  logic [31:0]                 count_literals;
  logic                        sched_active;

  // The proof takes the core gate as open: core_clk is clk. Closing the
  // gate is checked by the gating bench and the lockstep check, which run
  // the design beside a copy whose gates are held open.
  logic                        core_clk;
  assign core_clk = clk;

  huf_scheduler u_scheduler (.*);

  logic                        started;

  initial started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (!started)
      assume (!rst_n);
  end

  // what intake passes on: 1 to 16,384 literals, at least 6 in four
  // streams, and at most 1,023 in a single-stream section, whose header has
  // ten bits for the size
  always @(*) begin
    if (dq_valid && !dq_rejected) begin
      assume (dq_regen != '0 && dq_regen <= REGEN_W'(MAX_LITERALS));
      assume (dq_four ? (dq_regen >= REGEN_W'(6)) : (dq_regen <= REGEN_W'(1023)));
    end
  end

  // no lane is given more than a quarter of the largest block
  always @(*) begin
    for (int p = 0; p < PARTS; p++) begin
      if (started && rst_n && cmd_valid[p])
        assert (cmd_count[p * COUNT_W +: COUNT_W] <= COUNT_W'(MAX_LITERALS / 4));
    end
  end

endmodule
