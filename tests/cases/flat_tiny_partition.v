module tpe_partition (clk, hit_in, hit_out);
  input clk;
  input hit_in;
  output hit_out;

  wire launch_q;
  wire slow_a;
  wire slow_b;

  sg13g2_dfrbpq_1 u_launch (.CLK(clk), .D(hit_in), .Q(launch_q));
  sg13g2_inv_1 u_inverter_a (.A(launch_q), .Y(slow_a));
  sg13g2_inv_1 u_inverter_b (.A(slow_a), .Y(slow_b));
  sg13g2_dfrbpq_1 u_capture (.CLK(clk), .D(slow_b), .Q(hit_out));
endmodule
