# Test patch of the top, for the metal-only stage alone. It changes the
# function and is never a revision.

# One input of an OR2 moved to the neighbouring buffer's net
use     _25235_
cut     _25235_ A
connect _25235_ A _12071_

# The inverter's output moved to a new net with its only load
use     _17442_
net     meco_test_inverted
cut     _17442_ Y
cut     output2699 A
connect _17442_ Y meco_test_inverted
connect output2699 A meco_test_inverted
