// Coordinates of the next four pixels of a segment, with and without the minor carry of each.
module tpe_segment_pixels (
  input  wire [7:0]  minor_step,      // floor(kA/N) for k = 1 to 4, in bits 0, 2:1, 4:3, 7:5
  input  wire [7:0]  major,
  input  wire [7:0]  minor,
  input  wire        major_negative,
  input  wire        minor_negative,

  output wire [31:0] majors,          // pixel k in bits 8k-1:8k-8
  output wire [31:0] minors_plain,    // minor coordinate without the carry
  output wire [31:0] minors_carried   // minor coordinate with the carry
);

  wire [2:0]  base_1 = {2'd0, minor_step[0]};
  wire [2:0]  base_2 = {1'b0, minor_step[2:1]};
  wire [2:0]  base_3 = {1'b0, minor_step[4:3]};
  wire [2:0]  base_4 = minor_step[7:5];
  wire [11:0] bases = {base_4, base_3, base_2, base_1};

  // Both minor coordinates are formed here, so that the carry of a pixel only selects.
  genvar pixel;
  generate
    for (pixel = 0; pixel < 4; pixel = pixel + 1) begin : g_pixel
      wire [7:0]  base = {5'd0, bases[pixel * 3 +: 3]};
      wire [7:0]  distance = pixel + 1;
      wire [7:0]  plain = minor_negative ? minor - base : minor + base;
      wire [7:0]  carried = minor_negative ? plain - 8'd1 : plain + 8'd1;
      assign majors[pixel * 8 +: 8] = major_negative ? major - distance : major + distance;
      assign minors_plain[pixel * 8 +: 8] = plain;
      assign minors_carried[pixel * 8 +: 8] = carried;
    end
  endgenerate

endmodule
