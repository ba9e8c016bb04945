VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
- lane_in_0 BUFx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
- lane_in_1 HB1xp67_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
- mac_out_0 BUFx4_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
- mac_out_1 BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
- apb_out_0 BUFx2_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
END COMPONENTS
PINS 10 ;
- lane_rx_data[0] + NET lane_rx_data[0] + DIRECTION INPUT + USE SIGNAL ;
- lane_rx_data[1] + NET lane_rx_data[1] + DIRECTION INPUT + USE SIGNAL ;
- mac_rx_data[0] + NET mac_rx_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
- mac_rx_data[1] + NET mac_rx_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
- pready + NET pready + DIRECTION OUTPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- paddr[0] + NET paddr[0] + DIRECTION INPUT + USE SIGNAL ;
- spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK ;
- pclk + NET pclk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 12 ;
- lane_rx_data[0] ( PIN lane_rx_data[0] ) ( lane_in_0 A ) ;
- lane_rx_data[1] ( PIN lane_rx_data[1] ) ( lane_in_1 A ) ;
- mac_rx_data[0] ( PIN mac_rx_data[0] ) ( mac_out_0 Y ) ;
- mac_rx_data[1] ( PIN mac_rx_data[1] ) ( mac_out_1 Y ) ;
- pready ( PIN pready ) ( apb_out_0 Y ) ;
- scan_in[0] ( PIN scan_in[0] ) ( mac_out_0 A ) ( mac_out_1 A ) ;
- paddr[0] ( PIN paddr[0] ) ;
- spare_in ( PIN spare_in ) ;
- clk ( PIN clk ) ;
- pclk ( PIN pclk ) ;
- lane_0 ( lane_in_0 Y ) ( apb_out_0 A ) ;
- lane_1 ( lane_in_1 Y ) ;
END NETS
END DESIGN
