# Test patch of the partition, for the metal-only stage alone. It changes
# the function and is never a revision.

# One input of an OA332 moved to the neighbouring select buffer
use     _17972_
cut     _17972_ C2
connect _17972_ C2 _05268_

# The inverter's output moved to a new net with its only load
use     _16136_
net     meco_test_inverted
cut     _16136_ Y
cut     _16153_ B
connect _16136_ Y meco_test_inverted
connect _16153_ B meco_test_inverted
