# Registers whose next state the change of ECO 1 alters, and the new ones
# transmit FIFO, read side: pointers, flit framing, SKP runs, copies and pads
u_txfifo.rd_position*
u_txfifo.rd_gray*
u_txfifo.in_flit*
u_txfifo.in_copy*
u_txfifo.in_pad*
u_txfifo.flit_short*
u_txfifo.beat_count*
u_txfifo.skp_count*
u_txfifo.idle_state*
u_txfifo.lane_skp*
u_txfifo.lane_pad*
u_txfifo.lane_idle*
u_txfifo.elecidle_level*
# transmit lanes: the ordered-set flag of a pad word
u_txlane?.tx_os*
# transmitter: the scheduler and the drained flag for L1
u_tx.sched*
u_tx.grant_ok*
u_tx.tx_drained*
