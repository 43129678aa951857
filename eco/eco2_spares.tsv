# ECO 2 SPARES AND LINKS (specification, section ECO 2)
# Read by flow/eco2_patch.tcl, which makes exactly these connections on the 1.4 final database,
# and by scripts/check_spares.py. A spare row lists every pin of the cell. A row of a cell of 1.4
# lists only the pins that move.
# instance	master	function	pins
spare_c28_nor0	NOR2x1_ASAP7_75t_R	alarm counts (peak_counts and status_alarm, from both registers' QN)	A=_00564_ B=_06778_ Y=u_control.alarm_counts
spare_c28_ao0	AO22x1_ASAP7_75t_R	alarm_seen set or held unless cleared	A1=u_control.alarm_counts A2=u_control.alarm_counts B1=_06781_ B2=u_control.alarm_seen Y=u_control.alarm_seen_kept
spare_c28_nand0	NAND2x1_ASAP7_75t_R	alarm_seen next state, inverted, with the core reset	A=u_control.alarm_seen_kept B=net3646 Y=u_control.alarm_seen_next_n
spare_c27_flop0	SDFHx1_ASAP7_75t_R	u_control.alarm_seen, stored inverted so that QN gives the flag	CLK=clknet_leaf_398_clk D=u_control.alarm_seen_next_n SE=net1480 SI=_05210_ QN=u_control.alarm_seen
spare_c28_inv0	INVx2_ASAP7_75t_R	alarm_seen inverted for the snapshot bit	A=u_control.alarm_seen Y=u_control.alarm_seen_n
spare_c28_aoi0	AOI22x1_ASAP7_75t_R	snapshot bit load or hold, from the inverted flag and QN	A1=net3766 A2=u_control.alarm_seen_n B1=net3776 B2=u_regs.status_snapshot_alarm_seen_n Y=u_regs.status_snapshot_alarm_seen_next
spare_c28_flop0	SDFHx1_ASAP7_75t_R	u_regs.status_snapshot[266]	CLK=clknet_leaf_174_clk D=u_regs.status_snapshot_alarm_seen_next SE=net4681 SI=_00009_ QN=u_regs.status_snapshot_alarm_seen_n
spare_c29_nand0	NAND2x1_ASAP7_75t_R	copy clear (ahb_hresetn low or no configuration)	A=net3473 B=net3527 Y=u_regs.status_copy_clear
spare_c29_inv0	INVx2_ASAP7_75t_R	synchronized acknowledge, from its QN	A=_06774_ Y=u_regs.status_copy_acknowledge
spare_c29_ao0	AO22x1_ASAP7_75t_R	copy bit hold or load, inverted, from both bits' QN	A1=_06774_ A2=u_regs.status_copy_alarm_seen_n B1=u_regs.status_copy_acknowledge B2=u_regs.status_snapshot_alarm_seen_n Y=u_regs.status_copy_alarm_seen_select_n
spare_c29_nor0	NOR2x1_ASAP7_75t_R	copy bit next state with its clear	A=u_regs.status_copy_alarm_seen_select_n B=u_regs.status_copy_clear Y=u_regs.status_copy_alarm_seen_next
spare_c29_flop0	SDFHx1_ASAP7_75t_R	u_regs.status_copy[266]	CLK=clknet_leaf_6_hclk D=u_regs.status_copy_alarm_seen_next SE=net1021 SI=_06224_ QN=u_regs.status_copy_alarm_seen_n
spare_c29_oai0	OAI21x1_ASAP7_75t_R	ahb_hrdata[16] with DROOP_PEAK's ALARM_SEEN	A1=net6025 A2=u_regs.status_copy_alarm_seen_n B=_10793_ Y=u_regs.read_data_16
spare_c29_nand1	NAND2x1_ASAP7_75t_R	ahb_hrdata[4] with ID version 3	A=_10709_ B=net3856 Y=u_regs.read_data_4
u_build.g_word[5].g_wide.written_counts[19]$_DFF_P_	SDFHx1_ASAP7_75t_R	scan link after the flag	SI=u_control.alarm_seen
u_regs.status_snapshot[1]$_DFFE_PP_	SDFHx2_ASAP7_75t_R	scan link after the snapshot bit	SI=u_regs.status_snapshot_alarm_seen_n
u_regs.config_transfer[6]$_DFFE_PP_	SDFHx1_ASAP7_75t_L	scan link after the copy bit	SI=u_regs.status_copy_alarm_seen_n
output787	BUFx3_ASAP7_75t_R	ahb_hrdata[16] port buffer	A=u_regs.read_data_16
output806	BUFx3_ASAP7_75t_R	ahb_hrdata[4] port buffer	A=u_regs.read_data_4
