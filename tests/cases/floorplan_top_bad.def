VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN stu_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;

COMPONENTS 6 ;
- u_tile_0 stu_tile + FIXED ( 5000 150000 ) N ;
- u_tile_1 stu_tile + FIXED ( 5000 5000 ) N ;
- u_tile_2 stu_tile + FIXED ( 65000 150000 ) N ;
- u_ram_0 fakeram_256x128 + FIXED ( 100000 50000 ) N ;
- u_ram_1 fakeram_256x128 + FIXED ( 120000 50000 ) N ;
- u_apb_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 185000 185000 ) N ;
END COMPONENTS

PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 100 12 ) + PLACED ( 0 100000 ) N ;
- rx_valid + NET rx_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 ) + PLACED ( 50000 200000 ) N ;
- apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 20000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 30000 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 40000 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 50000 0 ) N ;
END PINS

SPECIALNETS 1 ;
- VDD + ROUTED M9 1600 + SHAPE STRIPE ( 190000 0 ) ( 190000 200000 )
  + USE POWER ;
END SPECIALNETS

NETS 6 ;
- clk ( PIN clk ) ( u_tile_0 clk ) ( u_apb_flop CLK ) + USE SIGNAL ;
- rx_valid ( PIN rx_valid ) ( u_apb_flop D ) + USE SIGNAL ;
- apb_psel ( PIN apb_psel ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_tile_0 scan_in[0] ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS

END DESIGN
