# ==============================================================================
# over_limits.def    Small layout that fails every physical check
# ==============================================================================
# The allocation macro and the m_axis register hang four buffers below the
# other registers, so the macro trails them. Seven of eighteen logic cells are
# SLVT, and the notch is deep enough to crowd the L while the bounding box
# stays under the utilization range.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rupa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 0 ) ( 20000 14000 ) ( 10000 14000 ) ( 10000 46000 ) ( 0 46000 ) ;

COMPONENTS 23 ;
- u_power/u_alloc/u_macro fakeram7_256x32 + FIXED ( 1080 2160 ) FN ;
- clock_root BUFx12_ASAP7_75t_L + PLACED ( 10800 540 ) N ;
- clock_stage_0 BUFx2_ASAP7_75t_R + PLACED ( 12960 540 ) N ;
- clock_stage_1 BUFx2_ASAP7_75t_R + PLACED ( 14040 540 ) N ;
- clock_stage_2 BUFx2_ASAP7_75t_R + PLACED ( 15120 540 ) N ;
- clock_late_0 BUFx2_ASAP7_75t_R + PLACED ( 12960 1080 ) N ;
- clock_late_1 BUFx2_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
- clock_late_2 BUFx2_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
- clock_late_3 BUFx2_ASAP7_75t_R + PLACED ( 16200 1080 ) N ;
- port_in DFFHQNx1_ASAP7_75t_SL + PLACED ( 10800 1620 ) N ;
- address DFFHQNx1_ASAP7_75t_L + PLACED ( 12960 1620 ) N ;
- read_data DFFHQNx1_ASAP7_75t_SL + PLACED ( 15120 1620 ) N ;
- port_out DFFHQNx1_ASAP7_75t_L + PLACED ( 17280 1620 ) N ;
- address_invert INVx1_ASAP7_75t_SL + PLACED ( 12960 2160 ) N ;
- read_buffer BUFx2_ASAP7_75t_SL + PLACED ( 15120 2160 ) N ;
- merge AND2x2_ASAP7_75t_SL + PLACED ( 16200 2160 ) N ;
- port_buffer BUFx2_ASAP7_75t_SL + PLACED ( 18360 2160 ) N ;
- enable_tie TIEHIx1_ASAP7_75t_SL + PLACED ( 10800 2700 ) N ;
- write_tie TIELOx1_ASAP7_75t_L + PLACED ( 11340 2700 ) N ;
- filler_0 FILLER_ASAP7_75t_L + PLACED ( 12960 2700 ) N ;
- decap_0 DECAPx1_ASAP7_75t_L + PLACED ( 13230 2700 ) N ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 10800 3240 ) N ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 19440 3240 ) N ;
END COMPONENTS

PINS 4 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 11000 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 14000 0 ) N ;
- s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 0 1700 ) E ;
- m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 48 ) + PLACED ( 18500 14000 ) S ;
END PINS

NETS 22 ;
- clk ( PIN clk ) ( clock_root A ) + USE CLOCK ;
- clock_trunk ( clock_root Y ) ( clock_stage_0 A ) + USE CLOCK ;
- clock_branch_0 ( clock_stage_0 Y ) ( clock_stage_1 A ) + USE CLOCK ;
- clock_branch_1 ( clock_stage_1 Y ) ( clock_stage_2 A ) + USE CLOCK ;
- clock_leaves ( clock_stage_2 Y ) ( port_in CLK ) ( address CLK ) ( read_data CLK ) ( clock_late_0 A ) + USE CLOCK ;
- clock_delay_0 ( clock_late_0 Y ) ( clock_late_1 A ) + USE CLOCK ;
- clock_delay_1 ( clock_late_1 Y ) ( clock_late_2 A ) + USE CLOCK ;
- clock_delay_2 ( clock_late_2 Y ) ( clock_late_3 A ) + USE CLOCK ;
- clock_late ( clock_late_3 Y ) ( port_out CLK ) ( u_power/u_alloc/u_macro clk ) + USE CLOCK ;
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
