// Free-entry bound of one replay queue.
module replay_queue_checks
  import dtlb_pkg::*;
(
  input logic                      clk,
  input logic                      alloc_valid,
  input logic [3:0]                free_count,
  input logic [REPLAY_ENTRIES-1:0] is_free
);

  // The state registers are unknown until the reset of the first cycle has been clocked in.
  logic checked = 1'b0;

  always_ff @(posedge clk) checked <= 1'b1;

  // BOUND
  always_comb begin
    if (checked) begin
      allocation_two_free: assert (!alloc_valid || free_count >= 4'd2);
      last_entry_free: assert (is_free[REPLAY_ENTRIES-1]);
    end
  end

  // REACHED
  always_comb begin
    if (checked) begin
      allocation_at_two_free: cover (alloc_valid && free_count == 4'd2);
      one_entry_free: cover (free_count == 4'd1);
    end
  end

endmodule
