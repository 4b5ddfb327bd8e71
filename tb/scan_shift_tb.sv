// Scan shift testbench that logs the scan pins of a netlist in every shift cycle.
module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  // SETTINGS
  int    cycles = 0;
  int    seed = 1;
  string trace_path = "scan_shift.trace";

  // SHIFT MODE
  // Both clock ports run in phase at the tester's 100 MHz, and the resets are held inactive.
  logic             clk = 1'b0;
  logic             reg_clk = 1'b0;
  logic             rst_n = 1'b1;
  logic             reg_rst_n = 1'b1;
  logic             scan_en = 1'b1;
  logic             scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) reg_clk = ~reg_clk;

  // The functional inputs are left open, because shift mode never selects a flop's D input.
  dtlb u_dtlb (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // SHIFT
  // Each falling edge logs the outputs that the last rising edge gave and the inputs for the next one.
  initial begin
    int trace;

    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%s", trace_path));
    if (cycles <= 0) begin
      $fatal(1, "no shift length given (+cycles=N)");
    end
    trace = $fopen(trace_path, "w");
    if (trace == 0) begin
      $fatal(1, "cannot write %s", trace_path);
    end
    void'($urandom(seed));

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = CHAINS'($urandom());
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
    end
    $fclose(trace);
    $display("scan shift: %0d cycles logged to %s", cycles, trace_path);
    $finish;
  end

endmodule
