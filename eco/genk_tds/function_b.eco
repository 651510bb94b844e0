# Metal-only patch of genk_tds, function B
# Written by scripts/meco_patch.py from the routed budget revision and the
# synthesized function-B netlist; statements: net, use, cut, connect.

# read_data[8]: the ID select (_13772_) at _26169_/E is tied high
use     spare_19_tiehi
cut     _26169_ E
connect _26169_ E spare_19_high

# read_data[9]: set by the ID select ahead of _26204_
net     meco_id_bit9
use     spare_19_and2
cut     spare_19_and2 A
cut     spare_19_and2 B
connect spare_19_and2 A _13992_
connect spare_19_and2 B _13772_
connect spare_19_and2 Y meco_id_bit9
cut     _26204_ A
connect _26204_ A meco_id_bit9
