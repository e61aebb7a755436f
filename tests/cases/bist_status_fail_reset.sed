# The fail bits of the status copy are cleared by core_rst_n, so an assertion of rst_n after a failing run clears
# them at the instant at which done falls.
s/^  always @(posedge core_clk) begin$/  always @(posedge core_clk or negedge core_rst_n) begin/
s/^    if (copy_load)$/    if (!core_rst_n)\n      status_fail <= 16'd0;\n    else if (copy_load)/
