VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cru_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 16200 10800 ) ;

ROW ROW_0 asap7sc7p5t 1080 4050 N DO 260 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 4320 FS DO 260 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 4590 N DO 260 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 4860 FS DO 260 BY 1 STEP 54 0 ;

COMPONENTS 9 ;
  - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 4050 ) N ;
  - tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 1080 4590 ) N ;
  - u_table.table_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 4050 ) N ;
  - u_table.table_q_1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 4050 ) N ;
  - u_config.u_sync_request.sync_stage1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 4320 ) FS ;
  - u_config.u_sync_request.sync_stage2 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 4320 ) FS ;
  - u_ring_node.state_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 2160 4590 ) N ;
  - u_ring_node.state_q_1 SDFHx1_ASAP7_75t_R + PLACED ( 4320 4590 ) N ;
  - scan_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 6480 4590 ) N ;
END COMPONENTS

PINS 15 ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
    + PORT + LAYER M5 ( -9 -72 ) ( 9 0 ) + PLACED ( 3000 10800 ) N ;
  - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
    + PORT + LAYER M5 ( -9 -72 ) ( 9 0 ) + PLACED ( 4000 10800 ) N ;
  - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M5 ( -9 -72 ) ( 9 0 ) + PLACED ( 5000 10800 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M5 ( -9 -72 ) ( 9 0 ) + PLACED ( 6000 10800 ) N ;
  - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M5 ( -9 -72 ) ( 9 0 ) + PLACED ( 7000 10800 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER M5 ( -9 -72 ) ( 9 0 ) + PLACED ( 8000 10800 ) N ;
  - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER M5 ( -9 -72 ) ( 9 0 ) + PLACED ( 9000 10800 ) N ;
  - dec_valid[0] + NET dec_valid[0] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER M5 ( -9 -72 ) ( 9 0 ) + PLACED ( 10000 10800 ) N ;
  - req_valid[0] + NET req_valid[0] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M4 ( 0 -9 ) ( 72 9 ) + PLACED ( 0 9000 ) N ;
  - link_tx_allow[0] + NET link_tx_allow[0] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER M4 ( 0 -9 ) ( 72 9 ) + PLACED ( 0 8000 ) N ;
  - req_valid[1] + NET req_valid[1] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M5 ( -9 -72 ) ( 9 0 ) + PLACED ( 12000 10800 ) N ;
  - link_tx_allow[1] + NET link_tx_allow[1] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER M4 ( 0 -9 ) ( 72 9 ) + PLACED ( 0 2000 ) N ;
  - tile_id[0] + NET tile_id[0] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M5 ( -9 -72 ) ( 9 0 ) + PLACED ( 11000 10800 ) N ;
  - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
    + PORT + LAYER M5 ( -9 -72 ) ( 9 0 ) + PLACED ( 13000 10800 ) N ;
  - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
    + PORT + LAYER M5 ( -9 -72 ) ( 9 0 ) + PLACED ( 14000 10800 ) N ;
END PINS

NETS 18 ;
  - core_clk ( PIN core_clk ) ( u_table.table_q_0 CLK ) ( u_table.table_q_1 CLK )
    ( u_config.u_sync_request.sync_stage1 CLK ) ( u_config.u_sync_request.sync_stage2 CLK ) + USE CLOCK ;
  - ring_clk ( PIN ring_clk ) ( u_ring_node.state_q_0 CLK ) ( u_ring_node.state_q_1 CLK ) + USE CLOCK ;
  - scan_en ( PIN scan_en ) ( u_table.table_q_0 SE ) ( u_table.table_q_1 SE )
    ( u_ring_node.state_q_0 SE ) ( u_ring_node.state_q_1 SE ) + USE SIGNAL ;
  - scan_in[0] ( PIN scan_in[0] ) ( u_table.table_q_0 SI ) + USE SIGNAL ;
  - scan_out[0] ( PIN scan_out[0] ) ( u_table.table_q_0 QN ) ( u_table.table_q_1 D ) + USE SIGNAL ;
  - scan_in[1] ( PIN scan_in[1] ) ( u_table.table_q_1 SI ) + USE SIGNAL ;
  - scan_out[1] ( PIN scan_out[1] ) ( u_table.table_q_1 QN ) ( u_config.u_sync_request.sync_stage1 D ) + USE SIGNAL ;
  - sync_stage1 ( u_config.u_sync_request.sync_stage1 QN ) ( u_config.u_sync_request.sync_stage2 D ) + USE SIGNAL ;
  - scan_in[2] ( PIN scan_in[2] ) ( u_ring_node.state_q_0 SI ) + USE SIGNAL ;
  - state_q_0 ( u_ring_node.state_q_0 QN ) ( scan_buffer_0 A ) ( u_ring_node.state_q_1 D ) + USE SIGNAL ;
  - state_q_0_scan ( scan_buffer_0 Y ) ( u_ring_node.state_q_1 SI ) + USE SIGNAL ;
  - scan_out[2] ( PIN scan_out[2] ) ( u_ring_node.state_q_1 QN ) + USE SIGNAL ;
  - req_valid[0] ( PIN req_valid[0] ) ( u_table.table_q_0 D ) + USE SIGNAL ;
  - req_valid[1] ( PIN req_valid[1] ) ( u_ring_node.state_q_0 D ) + USE SIGNAL ;
  - link_tx_allow[0] ( PIN link_tx_allow[0] ) ( u_config.u_sync_request.sync_stage2 QN ) + USE SIGNAL ;
  - link_tx_allow[1] ( PIN link_tx_allow[1] ) + USE SIGNAL ;
  - dec_valid[0] ( PIN dec_valid[0] ) + USE SIGNAL ;
  - tile_id[0] ( PIN tile_id[0] ) + USE SIGNAL ;
END NETS

END DESIGN
