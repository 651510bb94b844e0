# Metal-only patch of genk_tds, function B
# Written by scripts/meco_patch.py from the routed budget revision and the
# synthesized function-B netlist; statements: net, use, cut, connect.

# read_data[8]: the ID select (_13780_) at _26174_/E is tied high
use     spare_18_tiehi
cut     _26174_ E
connect _26174_ E spare_18_high

# read_data[9]: set by the ID select ahead of _26228_
net     meco_id_bit9
use     spare_21_and2
cut     spare_21_and2 A
cut     spare_21_and2 B
connect spare_21_and2 A _13994_
connect spare_21_and2 B _13780_
connect spare_21_and2 Y meco_id_bit9
cut     _26228_ A
connect _26228_ A meco_id_bit9
