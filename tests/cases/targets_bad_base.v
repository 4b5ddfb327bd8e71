// Base netlist of the macros alone, far below the outline's utilization target.
module dtlb (clk);
  input clk;

  fakeram_256x128 way0 ();
  fakeram_256x128 way1 ();
  fakeram_256x128 way2 ();
  fakeram_256x128 way3 ();
  fakeram7_128x64 tag0 ();
  fakeram7_128x64 data0 ();
  fakeram7_128x64 tag1 ();
  fakeram7_128x64 data1 ();
endmodule
