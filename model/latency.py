# Pipeline edges of the model

# Partition, counted from the edge that samples a phasor
OFFSET_READ_EDGE = 11
HISTORY_WRITE_EDGE = 15
SLOT_ADVANCE_EDGE = HISTORY_WRITE_EDGE
SUM_VALID_EDGE = 17
FRAME_ERROR_EDGE = 1

# Top, counted from the edge that samples the block's last phasor
PAIR_EDGE = 18
COMBINE_EDGE = 19
LOOP_STATE_EDGE = 24
BROADCAST_EDGE = 25
PARTITION_COEF_EDGE = 26
SLOW_LOOP_EDGE = 25

# The update decision waits for the window sums and the mean, and cd_upd_valid rises after this edge
UPDATE_EDGE = 32

# The slow loop restarts one edge after the handshake on cd_upd_
HANDSHAKE_LAG = 1

# Corrections leave after edge t built from the state after edge t - CORRECTION_LAG
CORRECTION_LAG = 4

# The top's status logic registers frame_err one edge after the partition drives it
TOP_FRAME_EVENT_EDGE = FRAME_ERROR_EDGE + 1

# An AXI write accepted at edge w acts in the clk domain at edge w + 1
CLK_WRITE_LAG = 1
