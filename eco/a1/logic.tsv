# Revision A1's new logic on spare cells, mapped by eco/a1/map.tcl
# Each gate takes the next free spare of its kind in its cluster. A source is g:GATE (a new gate's output),
# q:REGISTER (the register's Q net or a buffered copy of it), qn:REGISTER (an inverted copy of Q),
# d:REGISTER (the register's D net as it was before the change) or tie1 (a tie-high net). Inputs left out stay on
# their tie-low net. A join line hangs a register's pin on a new gate's output.
#
# Sequencer: aborted flag, set when an abort takes effect and cleared at an accepted start
#   set   = ARMED & abort_hit | (SETTLE | DWELL) & beat_marker & abort_pending
#   clear = IDLE & start_level & ~start_level_q & ~bus_in_reset
#   bus_in_reset is read from its inverter only, because bus_out_of_reset runs on Metal5. core_in_reset below is read
#   as the true core_out_of_reset, since on A0's layout its inverter's net runs on Metal5.
#   abort_hit = abort_level & ~abort_level_q | bus_in_reset
# Where A0's routing leaves no free Metal2 track over a spare's output, or a spare's inputs sit on a tie net with wires
# on Metal5, the map passes over it, and some gates take another kind that a free spare has. On A0's layout of release
# 1.5.2 four of the sequencer's five and2 spares and four of the bus slave's five are passed over, so the state
# decodes are nor2 gates of the state bits (IDLE/ARMED: ~state[2] & ~state[1]; SETTLE/DWELL: ~state[2] & state[1]), the
# marker term is a nand2 and an inverter, and the REVISION decode is a mux2 that passes the handshake term when the
# index term is high. read_index[2] feeds its two gates directly instead of through a buffer, the index term of 0x0D
# is an a21oi with B1 on tie-low, which is a nand2, and the running term is a mux2 on the true reset level.
cluster	kind	name	pins
seq	nor2	seq_low_states	A=q:u_seq.state[2]	B=q:u_seq.state[1]
seq	nor2	seq_settle_dwell	A=q:u_seq.state[2]	B=qn:u_seq.state[1]
seq	nand2	seq_not_armed	A=g:seq_low_states	B=q:u_seq.state[0]
seq	nand2	seq_not_idle	A=g:seq_low_states	B=qn:u_seq.state[0]
seq	a21oi	seq_no_abort_hit	A1=q:u_axi.abort_level	A2=qn:u_seq.abort_level_q	B1=qn:u_sync_bus_reset.level_out
seq	nor2	seq_abort_armed	A=g:seq_not_armed	B=g:seq_no_abort_hit
seq	and2	seq_marker_pending	A=q:u_input.beat_marker	B=q:u_seq.abort_pending
seq	nand2	seq_abort_marker_n	A=g:seq_settle_dwell	B=g:seq_marker_pending
seq	inv	seq_abort_marker	A=g:seq_abort_marker_n
seq	or2	seq_abort_or_flag	A=g:seq_abort_armed	B=g:seq_aborted
seq	inv	seq_not_start_level_q	A=q:u_seq.start_level_q
seq	nand2	seq_no_start_pulse	A=q:u_axi.start_level	B=g:seq_not_start_level_q
seq	or2	seq_not_idle_ready	A=g:seq_not_idle	B=qn:u_sync_bus_reset.level_out
seq	or2	seq_no_start	A=g:seq_not_idle_ready	B=g:seq_no_start_pulse
seq	o21ai	seq_aborted_next_n	A1=g:seq_abort_or_flag	A2=g:seq_abort_marker	B1=g:seq_no_start
seq	inv	seq_aborted_next	A=g:seq_aborted_next_n
seq	dff	seq_aborted	D=g:seq_aborted_next
#
# Bus slave: two view stages of the flag with no reset, the ERRORS bit 3 and REVISION decodes, and the three joins
#   revision = arready & arvalid & read_index == 0x10
#   errors3  = arready & arvalid & read_index == 0x0D & ~core_in_reset & aborted_seen
#   arready & arvalid is read as arready & the D net of rvalid, which is arvalid while arready is high.
#   The flag enters the bus domain through a spare buffer, for hold at the fast corner.
bus	buf	bus_aborted_delay	A=g:seq_aborted
bus	dff	bus_aborted_first	D=g:bus_aborted_delay	RESET_B=tie1
bus	dff	bus_aborted_seen	D=g:bus_aborted_first	RESET_B=tie1
bus	nand2	bus_no_read_handshake	A=q:u_axi.s_axi_arready	B=d:u_axi.s_axi_rvalid
bus	or2	bus_index_5_or_1	A=q:u_axi.read_index[5]	B=q:u_axi.read_index[1]
bus	nor2	bus_read_5_1_low	A=g:bus_index_5_or_1	B=g:bus_no_read_handshake
bus	nor2	bus_index_3_2_low	A=q:u_axi.read_index[3]	B=q:u_axi.read_index[2]
bus	inv	bus_not_index_4	A=q:u_axi.read_index[4]
bus	nor2	bus_index_4_high_0_low	A=q:u_axi.read_index[0]	B=g:bus_not_index_4
bus	and2	bus_index_10_low	A=g:bus_index_3_2_low	B=g:bus_index_4_high_0_low
bus	mux2	bus_read_revision	S=g:bus_index_10_low	A1=g:bus_read_5_1_low
bus	nand2	bus_index_3_2_not_high	A=q:u_axi.read_index[3]	B=q:u_axi.read_index[2]
bus	a21oi	bus_index_4_high_or_0_low	A1=q:u_axi.read_index[0]	A2=g:bus_not_index_4
bus	nor2	bus_index_0d_low	A=g:bus_index_3_2_not_high	B=g:bus_index_4_high_or_0_low
bus	mux2	bus_read_running	S=q:u_sync_core_reset.level_out	A1=g:bus_read_5_1_low
bus	mux2	bus_read_errors	S=g:bus_index_0d_low	A1=g:bus_read_running
bus	mux2	bus_errors3	S=g:bus_read_errors	A1=g:bus_aborted_seen
bus	or2	bus_rdata0_next	A=d:u_axi.s_axi_rdata[0]	B=g:bus_read_revision
bus	or2	bus_rdata3_next	A=d:u_axi.s_axi_rdata[3]	B=g:bus_errors3
bus	mux2	bus_rresp1_next	A0=d:u_axi.s_axi_rresp[1]	S=g:bus_read_revision
join	u_axi.s_axi_rdata[0]	D	g:bus_rdata0_next
join	u_axi.s_axi_rdata[3]	D	g:bus_rdata3_next
join	u_axi.s_axi_rresp[1]	D	g:bus_rresp1_next
