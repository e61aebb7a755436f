VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_buffers_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 8 ;
  - u_first sg13g2_sdfrbpq_1 + PLACED ( 5000 3780 ) N ;
  - u_second sg13g2_sdfrbpq_1 + PLACED ( 30000 3780 ) N ;
  - hold0 sg13g2_dlygate4sd3_1 + PLACED ( 25000 7560 ) N ;
  - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 25000 11340 ) N ;
  - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 1000 7560 ) N ;
  - hold3 sg13g2_dlygate4sd3_1 + PLACED ( 1000 11340 ) N ;
  - hold4 sg13g2_dlygate4sd3_1 + PLACED ( 50000 7560 ) N ;
  - hold5 sg13g2_dlygate4sd3_1 + PLACED ( 25000 15120 ) N ;
END COMPONENTS
PINS 3 ;
  - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
  - hit_in + NET hit_in + DIRECTION INPUT + USE SIGNAL ;
  - hit_out + NET hit_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 10 ;
  - clk ( PIN clk ) ( u_first CLK ) ( u_second CLK ) ;
  - hit_in ( PIN hit_in ) ( hold2 A ) ;
  - in_delayed ( hold2 X ) ( hold3 A ) ;
  - in_held ( hold3 X ) ( u_first D ) ;
  - first_q ( u_first Q ) ( hold0 A ) ( hold5 A ) ;
  - scan_delayed ( hold0 X ) ( hold1 A ) ;
  - scan_held ( hold1 X ) ( u_second SCD ) ;
  - data_held ( hold5 X ) ( u_second D ) ;
  - second_q ( u_second Q ) ( hold4 A ) ;
  - hit_out ( hold4 X ) ( PIN hit_out ) ;
END NETS
END DESIGN
