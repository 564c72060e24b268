# written by eco/map_table.py from eco/read_clear/edits.tsv and the routed DEF; do not edit
# length_um: rectilinear spanning tree of the pins' centres after the fix
kind	instance	pin	old_net	new_net	island	length_um
spare	spare_r09_and2_1	A	spare_r09_low	_1493_	r09	-
spare	spare_r09_and2_1	B	spare_r09_low	u_regport._084_	r09	-
spare	spare_r09_and2_1	Y	-	read_clear_data	r09	-
spare	spare_r09_nor2_0	A	spare_r09_low	u_regport._069_	r09	-
spare	spare_r09_nor2_0	B	spare_r09_low	u_regport._080_	r09	-
spare	spare_r09_nor2_0	Y	-	read_clear_term	r09	-
spare	spare_r09_or2_0	A	spare_r09_low	u_regport._084_	r09	-
spare	spare_r09_or2_0	B	spare_r09_low	read_clear_term	r09	-
spare	spare_r09_or2_0	Y	-	read_clear_enable	r09	-
move	u_regport._209_	A	_1493_	read_clear_data	-	-
move	u_regport._210_	A	_1493_	read_clear_data	-	-
move	u_regport._211_	A	_1493_	read_clear_data	-	-
move	u_regport._212_	A	_1493_	read_clear_data	-	-
move	u_regport._213_	A	_1493_	read_clear_data	-	-
move	u_regport._214_	A	_1493_	read_clear_data	-	-
move	u_regport._215_	A	_1493_	read_clear_data	-	-
move	u_regport._216_	A	_1493_	read_clear_data	-	-
move	u_regport._217_	A	_1493_	read_clear_data	-	-
move	u_regport._218_	A	_1493_	read_clear_data	-	-
move	u_regport._219_	A	_1493_	read_clear_data	-	-
move	u_regport._220_	A	_1493_	read_clear_data	-	-
move	u_regport._221_	A	_1493_	read_clear_data	-	-
move	u_regport._222_	A	_1493_	read_clear_data	-	-
move	u_regport._223_	A	_1493_	read_clear_data	-	-
move	u_regport._224_	A	_1493_	read_clear_data	-	-
move	u_regport._225_	A	_1493_	read_clear_data	-	-
move	u_regport._226_	A	_1493_	read_clear_data	-	-
move	u_regport._227_	A	_1493_	read_clear_data	-	-
move	u_regport._228_	A	_1493_	read_clear_data	-	-
move	u_regport._229_	A	_1493_	read_clear_data	-	-
move	u_regport._230_	A	_1493_	read_clear_data	-	-
move	u_regport._231_	A	_1493_	read_clear_data	-	-
move	u_regport._232_	A	_1493_	read_clear_data	-	-
move	u_regport._233_	A	_1493_	read_clear_data	-	-
move	u_regport._234_	A	_1493_	read_clear_data	-	-
move	u_regport._235_	A	_1493_	read_clear_data	-	-
move	u_regport._236_	A	_1493_	read_clear_data	-	-
move	u_regport._237_	A	_1493_	read_clear_data	-	-
move	u_regport._238_	A	_1493_	read_clear_data	-	-
move	u_regport._239_	A	_1493_	read_clear_data	-	-
move	u_regport._240_	A	_1493_	read_clear_data	-	-
move	u_regport.u_read_gate.g_weak.u_cell	ENA	u_regport._084_	read_clear_enable	-	-
new_net	-	-	-	read_clear_data	-	39.6
new_net	-	-	-	read_clear_term	-	1.1
new_net	-	-	-	read_clear_enable	-	21.0
net	-	-	-	_1493_	-	20.7
net	-	-	-	spare_r09_low	-	8.1
net	-	-	-	u_regport._069_	-	11.3
net	-	-	-	u_regport._080_	-	10.9
net	-	-	-	u_regport._084_	-	11.7
