# ==============================================================================
# within_limits.def    Small layout that passes every physical check
# ==============================================================================
# The allocation macro hangs on the trunk, three buffers ahead of its registers.
# Twelve SLVT fillers, decaps and taps stand beside one SLVT logic cell, so the
# SLVT share passes only while physical-only cells are left out.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rupa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 0 ) ( 20000 23000 ) ( 10000 23000 ) ( 10000 46000 ) ( 0 46000 ) ;

COMPONENTS 27 ;
- u_power/u_alloc/u_macro fakeram7_256x32 + FIXED ( 1080 2160 ) FN ;
- clock_root BUFx12_ASAP7_75t_L + PLACED ( 10800 540 ) N ;
- clock_stage_0 BUFx2_ASAP7_75t_R + PLACED ( 12960 540 ) N ;
- clock_stage_1 BUFx2_ASAP7_75t_R + PLACED ( 14040 540 ) N ;
- clock_stage_2 BUFx2_ASAP7_75t_R + PLACED ( 15120 540 ) N ;
- port_in DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 1620 ) N ;
- address DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 1620 ) N ;
- read_data DFFHQNx1_ASAP7_75t_L + PLACED ( 15120 1620 ) N ;
- port_out DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 1620 ) N ;
- address_invert INVx1_ASAP7_75t_SL + PLACED ( 12960 2160 ) N ;
- read_buffer BUFx2_ASAP7_75t_L + PLACED ( 15120 2160 ) N ;
- merge AND2x2_ASAP7_75t_R + PLACED ( 16200 2160 ) N ;
- port_buffer BUFx2_ASAP7_75t_R + PLACED ( 18360 2160 ) N ;
- enable_tie TIEHIx1_ASAP7_75t_L + PLACED ( 10800 2700 ) N ;
- write_tie TIELOx1_ASAP7_75t_L + PLACED ( 11340 2700 ) N ;
- filler_0 FILLER_ASAP7_75t_SL + PLACED ( 12960 2700 ) N ;
- filler_1 FILLER_ASAP7_75t_SL + PLACED ( 13230 2700 ) N ;
- filler_2 FILLER_ASAP7_75t_SL + PLACED ( 13500 2700 ) N ;
- filler_3 FILLER_ASAP7_75t_SL + PLACED ( 13770 2700 ) N ;
- filler_4 FILLER_ASAP7_75t_SL + PLACED ( 14040 2700 ) N ;
- filler_5 FILLER_ASAP7_75t_SL + PLACED ( 14310 2700 ) N ;
- decap_0 DECAPx1_ASAP7_75t_SL + PLACED ( 14580 2700 ) N ;
- decap_1 DECAPx1_ASAP7_75t_SL + PLACED ( 14850 2700 ) N ;
- decap_2 DECAPx1_ASAP7_75t_SL + PLACED ( 15120 2700 ) N ;
- decap_3 DECAPx1_ASAP7_75t_SL + PLACED ( 15390 2700 ) N ;
- tap_0 TAPCELL_ASAP7_75t_SL + PLACED ( 10800 3240 ) N ;
- tap_1 TAPCELL_ASAP7_75t_SL + PLACED ( 19440 3240 ) N ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 11000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 14000 0 ) N ;
- s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1700 ) E ;
- m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 18500 23000 ) S ;
END PINS

NETS 18 ;
- clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;
- clock_trunk ( clock_root Y ) ( clock_stage_0 A ) ( u_power/u_alloc/u_macro clk ) + USE CLOCK ;
- clock_branch_0 ( clock_stage_0 Y ) ( clock_stage_1 A ) + USE CLOCK ;
- clock_branch_1 ( clock_stage_1 Y ) ( clock_stage_2 A ) + USE CLOCK ;
- clock_leaves ( clock_stage_2 Y ) ( port_in CLK ) ( address CLK ) ( read_data CLK ) ( port_out CLK ) + USE CLOCK ;
- scan_en ( PIN scan_en ) ;
- s_axis_tvalid ( PIN s_axis_tvalid ) ( port_in D ) ;
- valid_n ( port_in QN ) ( address_invert A ) ( merge A ) ;
- address_next ( address_invert Y ) ( address D ) ;
- address_n ( address QN ) ( u_power/u_alloc/u_macro addr_in[0] ) ;
- read_word ( u_power/u_alloc/u_macro rd_out[0] ) ( read_buffer A ) ;
- read_next ( read_buffer Y ) ( read_data D ) ;
- read_n ( read_data QN ) ( merge B ) ;
- output_next ( merge Y ) ( port_out D ) ;
- output_n ( port_out QN ) ( port_buffer A ) ;
- m_axis_tvalid ( port_buffer Y ) ( PIN m_axis_tvalid ) ;
- enable ( enable_tie H ) ( u_power/u_alloc/u_macro ce_in ) ;
- write ( write_tie L ) ( u_power/u_alloc/u_macro we_in ) ;
END NETS

END DESIGN
