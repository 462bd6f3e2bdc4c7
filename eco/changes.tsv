# Pins joined by the layout stage of the change (flow/eco/edit.tcl), written on each run
instance	cell	pin	from	to
spare_ao_1_6_sdfhx1	SDFHx1_ASAP7_75t_L	CLK	spare_ao_1_6_tie	clknet_leaf_0_u_ao_clk_ao_tap_east3229
spare_ao_1_6_sdfhx1	SDFHx1_ASAP7_75t_L	D	spare_ao_1_6_tie	eco1_lost_next
spare_ao_1_6_sdfhx1	SDFHx1_ASAP7_75t_L	QN	-	eco1_lost_n
spare_ao_1_6_nor2x1	NOR2x1_ASAP7_75t_R	A	spare_ao_1_6_tie	eco1_lost_n
spare_ao_1_6_nor2x1	NOR2x1_ASAP7_75t_R	B	spare_ao_1_6_tie	u_ao/_08142_
spare_ao_1_6_nor2x1	NOR2x1_ASAP7_75t_R	Y	-	eco1_lost_kept
spare_ao_1_6_ao21x1	AO21x1_ASAP7_75t_R	A1	spare_ao_1_6_tie	eco1_lost_kept
spare_ao_1_6_ao21x1	AO21x1_ASAP7_75t_R	A2	spare_ao_1_6_tie	eco1_lost_kept
spare_ao_1_6_ao21x1	AO21x1_ASAP7_75t_R	B	spare_ao_1_6_tie	u_ao/_09690_
spare_ao_1_6_ao21x1	AO21x1_ASAP7_75t_R	Y	-	eco1_lost_next
spare_ao_1_6_nand2x1	NAND2x1_ASAP7_75t_R	A	spare_ao_1_6_tie	u_ao/net6663
spare_ao_1_6_nand2x1	NAND2x1_ASAP7_75t_R	B	spare_ao_1_6_tie	eco1_lost_n
spare_ao_1_6_nand2x1	NAND2x1_ASAP7_75t_R	Y	-	eco1_bit47
output272	BUFx2_ASAP7_75t_R	Y	rpt_data[47]	-
spare_ao_1_6_bufx2	BUFx2_ASAP7_75t_R	A	spare_ao_1_6_tie	eco1_bit47
spare_ao_1_6_bufx2	BUFx2_ASAP7_75t_R	Y	-	rpt_data[47]
spare_ao_0_3_ao21x1	AO21x1_ASAP7_75t_R	A1	spare_ao_0_3_tie	u_ao/_03058_
spare_ao_0_3_ao21x1	AO21x1_ASAP7_75t_R	A2	spare_ao_0_3_tie	u_ao/_02904_
spare_ao_0_3_ao21x1	AO21x1_ASAP7_75t_R	B	spare_ao_0_3_tie	u_ao/_03147_
spare_ao_0_3_ao21x1	AO21x1_ASAP7_75t_R	Y	-	eco1_hrdata1_next
u_ao/u_regs.ahb_hrdata[1]$_SDFF_PP0_	SDFHx1_ASAP7_75t_L	D	u_ao/_03147_	eco1_hrdata1_next
spare_ao_0_3_invx1	INVx1_ASAP7_75t_R	A	spare_ao_0_3_tie	u_ao/_02904_
spare_ao_0_3_invx1	INVx1_ASAP7_75t_R	Y	-	eco1_read_not_id
spare_ao_0_3_oa21x2	OA21x2_ASAP7_75t_R	A1	spare_ao_0_3_tie	eco1_read_not_id
spare_ao_0_3_oa21x2	OA21x2_ASAP7_75t_R	B	spare_ao_0_3_tie	u_ao/_03058_
spare_ao_0_3_oa21x2	OA21x2_ASAP7_75t_R	Y	-	eco1_hrdata0_next
u_ao/u_regs.ahb_hrdata[0]$_SDFF_PP0_	SDFHx1_ASAP7_75t_L	D	u_ao/_03058_	eco1_hrdata0_next
