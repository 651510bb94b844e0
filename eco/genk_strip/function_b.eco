# Metal-only patch of genk_strip, function B
# Written by scripts/meco_patch.py from the routed budget revision and the
# synthesized function-B netlist; statements: net, use, cut, connect.

# lane 0: u_qualifier.qualified[0]$_SDFF_PP0_ is cleared when lookup_count is zero
net     meco_lane0_count_low
net     meco_lane0_count_high
net     meco_lane0_count_test
net     meco_lane0_clear
use     spare_05_nand2_1
cut     spare_05_nand2_1 A
cut     spare_05_nand2_1 B
connect spare_05_nand2_1 A _01768_
connect spare_05_nand2_1 B _01769_
connect spare_05_nand2_1 Y meco_lane0_count_low
use     spare_05_nand2_0
cut     spare_05_nand2_0 A
cut     spare_05_nand2_0 B
connect spare_05_nand2_0 A _01770_
connect spare_05_nand2_0 B _01771_
connect spare_05_nand2_0 Y meco_lane0_count_high
use     spare_05_nor2_1
cut     spare_05_nor2_1 A
cut     spare_05_nor2_1 B
connect spare_05_nor2_1 A meco_lane0_count_low
connect spare_05_nor2_1 B meco_lane0_count_high
connect spare_05_nor2_1 Y meco_lane0_count_test
use     spare_05_or2
cut     spare_05_or2 A
cut     spare_05_or2 B
connect spare_05_or2 A _01901_
connect spare_05_or2 B meco_lane0_count_test
connect spare_05_or2 Y meco_lane0_clear
cut     _12698_ B
connect _12698_ B meco_lane0_clear

# lane 1: u_qualifier.qualified[1]$_SDFF_PP0_ is cleared when lookup_count is zero
net     meco_lane1_count_low
net     meco_lane1_count_high
net     meco_lane1_count_test
net     meco_lane1_clear
use     spare_06_nand2_1
cut     spare_06_nand2_1 A
cut     spare_06_nand2_1 B
connect spare_06_nand2_1 A _01776_
connect spare_06_nand2_1 B _01777_
connect spare_06_nand2_1 Y meco_lane1_count_low
use     spare_06_nand2_0
cut     spare_06_nand2_0 A
cut     spare_06_nand2_0 B
connect spare_06_nand2_0 A _01778_
connect spare_06_nand2_0 B _01779_
connect spare_06_nand2_0 Y meco_lane1_count_high
use     spare_06_nor2_0
cut     spare_06_nor2_0 A
cut     spare_06_nor2_0 B
connect spare_06_nor2_0 A meco_lane1_count_low
connect spare_06_nor2_0 B meco_lane1_count_high
connect spare_06_nor2_0 Y meco_lane1_count_test
use     spare_06_or2
cut     spare_06_or2 A
cut     spare_06_or2 B
connect spare_06_or2 A _01902_
connect spare_06_or2 B meco_lane1_count_test
connect spare_06_or2 Y meco_lane1_clear
cut     _12731_ B
connect _12731_ B meco_lane1_clear

# lane 2: u_qualifier.qualified[2]$_SDFF_PP0_ is cleared when lookup_count is zero
net     meco_lane2_count_low
net     meco_lane2_count_high
net     meco_lane2_count_test
net     meco_lane2_clear
use     spare_07_nand2_1
cut     spare_07_nand2_1 A
cut     spare_07_nand2_1 B
connect spare_07_nand2_1 A _01772_
connect spare_07_nand2_1 B _01773_
connect spare_07_nand2_1 Y meco_lane2_count_low
use     spare_07_nand2_0
cut     spare_07_nand2_0 A
cut     spare_07_nand2_0 B
connect spare_07_nand2_0 A _01774_
connect spare_07_nand2_0 B _01775_
connect spare_07_nand2_0 Y meco_lane2_count_high
use     spare_07_or2
cut     spare_07_or2 A
cut     spare_07_or2 B
connect spare_07_or2 A meco_lane2_count_low
connect spare_07_or2 B meco_lane2_count_high
connect spare_07_or2 Y meco_lane2_count_test
use     spare_07_and2
cut     spare_07_and2 A
cut     spare_07_and2 B
connect spare_07_and2 A _04545_
connect spare_07_and2 B meco_lane2_count_test
connect spare_07_and2 Y meco_lane2_clear
cut     _12765_ C
connect _12765_ C meco_lane2_clear

# lane 3: u_qualifier.qualified[3]$_SDFF_PP0_ is cleared when lookup_count is zero
net     meco_lane3_count_low
net     meco_lane3_count_high
net     meco_lane3_count_test
net     meco_lane3_clear
use     spare_09_nand2_0
cut     spare_09_nand2_0 A
cut     spare_09_nand2_0 B
connect spare_09_nand2_0 A _01764_
connect spare_09_nand2_0 B _01765_
connect spare_09_nand2_0 Y meco_lane3_count_low
use     spare_09_nand2_1
cut     spare_09_nand2_1 A
cut     spare_09_nand2_1 B
connect spare_09_nand2_1 A _01766_
connect spare_09_nand2_1 B _01767_
connect spare_09_nand2_1 Y meco_lane3_count_high
use     spare_09_nor2_1
cut     spare_09_nor2_1 A
cut     spare_09_nor2_1 B
connect spare_09_nor2_1 A meco_lane3_count_low
connect spare_09_nor2_1 B meco_lane3_count_high
connect spare_09_nor2_1 Y meco_lane3_count_test
use     spare_09_or2
cut     spare_09_or2 A
cut     spare_09_or2 B
connect spare_09_or2 A _01904_
connect spare_09_or2 B meco_lane3_count_test
connect spare_09_or2 Y meco_lane3_clear
cut     _12797_ A
connect _12797_ A meco_lane3_clear
