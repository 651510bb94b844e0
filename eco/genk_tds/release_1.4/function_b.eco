# Metal-only patch of genk_tds, function B
# Written by scripts/meco_patch.py from the routed budget revision and the
# synthesized function-B netlist; statements: net, use, cut, connect.

# read_data[8]: the ID select (_13761_) at _26084_/E is tied high
use     spare_21_tiehi
cut     _26084_ E
connect _26084_ E spare_21_high

# read_data[9]: set by the ID select ahead of _26136_
net     meco_id_bit9
use     spare_22_and2
cut     spare_22_and2 A
cut     spare_22_and2 B
connect spare_22_and2 A _13970_
connect spare_22_and2 B _13761_
connect spare_22_and2 Y meco_id_bit9
cut     _26136_ A
connect _26136_ A meco_id_bit9
