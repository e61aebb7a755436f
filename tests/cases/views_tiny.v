module views_tiny (clk, hit_in, hit_out);
  input clk;
  input hit_in;
  output hit_out;

  wire hit_buffered;
  wire launch_q;

  sg13g2_buf_1 u_input_buffer (.A(hit_in), .X(hit_buffered));
  sg13g2_dfrbpq_1 u_capture (.CLK(clk), .D(hit_buffered), .RESET_B(1'b1), .Q(launch_q));
  sg13g2_buf_2 u_output_buffer (.A(launch_q), .X(hit_out));
endmodule
