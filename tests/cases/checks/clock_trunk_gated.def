VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_trunk_gated ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;

NONDEFAULTRULES 1 ;
- clock_trunk
  + LAYER Metal1 WIDTH 320
  + LAYER Metal2 WIDTH 400
  + LAYER Metal3 WIDTH 400
  + LAYER Metal4 WIDTH 400
  + LAYER Metal5 WIDTH 400
  + LAYER TopMetal1 WIDTH 3280
  + LAYER TopMetal2 WIDTH 4000
  ;
END NONDEFAULTRULES

COMPONENTS 4 ;
- root sg13g2_buf_8 + PLACED ( 20160 18900 ) N ;
- gate sg13g2_slgcp_1 + PLACED ( 30240 18900 ) N ;
- sink_a sg13g2_buf_1 + PLACED ( 60000 18900 ) N ;
- sink_b sg13g2_buf_1 + PLACED ( 60000 60480 ) N ;
END COMPONENTS

PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER Metal3 ( -200 -200 ) ( 200 200 )
  + PLACED ( 200 20000 ) N ;
END PINS

NETS 5 ;
- clk ( PIN clk ) ( root A )
  + NONDEFAULTRULE clock_trunk
  + ROUTED Metal3 ( 200 20000 ) ( 20500 * ) ;
- root_out ( root X ) ( gate CLK )
  + NONDEFAULTRULE clock_trunk
  + ROUTED Metal3 ( 23000 20000 ) ( 31000 * ) ;
- trunk ( gate GCLK ) ( sink_a A ) ( sink_b A )
  + NONDEFAULTRULE clock_trunk
  + ROUTED Metal3 ( 35000 20000 ) ( 40000 * ) ( 60300 * )
    NEW Metal4 ( 40000 20000 ) ( * 61500 )
    NEW Metal3 ( 40000 61500 ) ( 60300 * ) ;
- enable ( gate GATE ) ;
- scan_enable ( gate SCE ) ;
END NETS

END DESIGN
