module views_tiny (clk, hit_in, hit_out);
  input clk;
  input hit_in;
  output hit_out;

  wire hit_buffered;
  wire launch_q;
  wire launch_delayed;
  wire early_q;
  wire merged;

  sg13g2_buf_1 u_input_buffer (.A(hit_in), .X(hit_buffered));
  sg13g2_dfrbpq_1 u_capture (.CLK(clk), .D(hit_buffered), .RESET_B(1'b1), .Q(launch_q));
  sg13g2_dfrbpq_1 u_early (.CLK(clk), .D(hit_buffered), .RESET_B(1'b1), .Q(early_q));
  sg13g2_dlygate4sd3_1 u_delay (.A(launch_q), .X(launch_delayed));
  sg13g2_or2_1 u_merge (.A(launch_delayed), .B(early_q), .X(merged));
  sg13g2_buf_2 u_output_buffer (.A(merged), .X(hit_out));
endmodule
