module tpe_top (clk, hit_in, hit_out);
  input clk;
  input hit_in;
  output hit_out;

  wire link0;
  wire link1;
  wire link2;

  tpe_partition u_part0 (.clk(clk), .hit_in(hit_in), .hit_out(link0));
  tpe_partition u_part1 (.clk(clk), .hit_in(link0), .hit_out(link1));
  tpe_partition u_part2 (.clk(clk), .hit_in(link1), .hit_out(link2));
  tpe_partition u_part3 (.clk(clk), .hit_in(link2), .hit_out(hit_out));
endmodule
