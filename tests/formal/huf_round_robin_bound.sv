// ============================================================================
// huf_round_robin_bound.sv : grant bound of the lane arbiter
// ============================================================================

module huf_round_robin_bound
  import huf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic [LANES-1:0] request,
  input  logic             enable
);

  logic [LANES-1:0]  grant;
  logic [LANE_W-1:0] grant_lane;
  logic              granted;

  huf_round_robin u_arbiter (
    .clk        (clk),
    .rst_n      (rst_n),
    .request    (request),
    .enable     (enable),
    .grant      (grant),
    .grant_lane (grant_lane),
    .granted    (granted)
  );

  // grants to other lanes while each lane waits
  logic [3:0] passed [LANES];
  logic       started;

  initial started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
    if (!started)
      assume (!rst_n);
  end

  // A lane holds its request until it is granted, as a lane holds its line.
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (started && rst_n && $past(rst_n) && $past(request[lane]) && !$past(grant[lane]))
        assume (request[lane]);
    end
  end

  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n || !request[lane] || grant[lane])
        passed[lane] <= '0;
      else if (granted)
        passed[lane] <= passed[lane] + 1'b1;
    end
  end

  // a waiting lane is granted before LANES other grants
  always @(*) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (started && rst_n)
        assert (passed[lane] < 4'(LANES));
    end
  end

  // One lane a cycle owns the bus, and it is the lane that is named. A
  // second grant in the same cycle would let its lane drop a line that
  // never went out.
  always @(*) begin
    if (started && rst_n) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert (grant == (granted ? (LANES'(1) << grant_lane) : '0));
    end
  end

endmodule
