# TID_MAP reset values of the eight pairs whose map changes: TIDs 2, 3, 4 and 6 of each interface.
# Each tid_map_q bit is loaded by an AO32 from one of two shared copies of its write-data bit, x | rst for
# a bit that resets to 1 and x & !rst for one that resets to 0. Moving a bit's value pins from one copy to
# the other changes its reset value and nothing else. The AO32 takes the copy on B1 (with the load enable
# on B2) or on A2 and A3 (with the load enable on A1).
#
# Copies of each bit: x | rst, x & !rst
#   bit 0   _031621_   _027735_
#   bit 1   _031622_   _027875_
#   bit 2   _031623_   net5449
#   bit 4   _028679_   _027881_ on one pin and !rst (net6065) on the other

# BIT 0
connect _097215_/B1 _027735_            # tid_map_q[3][0]
connect _097234_/B1 _027735_            # tid_map_q[11][0]
connect _096517_/A2 _031621_            # tid_map_q[6][0]
connect _096517_/A3 _031621_            # tid_map_q[6][0]
connect _096093_/A2 _031621_            # tid_map_q[14][0]
connect _096093_/A3 _031621_            # tid_map_q[14][0]

# BIT 1
connect _096073_/B1 _027875_            # tid_map_q[2][1]
connect _097216_/B1 _027875_            # tid_map_q[3][1]
connect _097229_/B1 _027875_            # tid_map_q[10][1]
connect _097235_/B1 _027875_            # tid_map_q[11][1]
connect _096090_/A2 _031622_            # tid_map_q[4][1]
connect _096090_/A3 _031622_            # tid_map_q[4][1]
connect _096518_/A2 _031622_            # tid_map_q[6][1]
connect _096518_/A3 _031622_            # tid_map_q[6][1]
connect _097353_/A2 _031622_            # tid_map_q[12][1]
connect _097353_/A3 _031622_            # tid_map_q[12][1]
connect _096094_/A2 _031622_            # tid_map_q[14][1]
connect _096094_/A3 _031622_            # tid_map_q[14][1]

# BIT 2
connect _097230_/B1 net5449             # tid_map_q[10][2]
connect _097236_/B1 net5449             # tid_map_q[11][2]
connect _097360_/A2 _031623_            # tid_map_q[12][2]
connect _097360_/A3 _031623_            # tid_map_q[12][2]
connect _096095_/A2 _031623_            # tid_map_q[14][2]
connect _096095_/A3 _031623_            # tid_map_q[14][2]

# BIT 4
# Three AO32s take the copy on B1 alone, where no net carries x & !rst, so one spare AND (an AO22 with
# its second pair tied low) makes it.
net eco_tid_map_valid_kept
gate tid_map_valid_kept AO22 A1=_027881_ A2=net6065 Y=eco_tid_map_valid_kept
connect _096074_/B1 eco_tid_map_valid_kept# tid_map_q[2][4]
connect _097217_/B1 eco_tid_map_valid_kept# tid_map_q[3][4]
connect _097231_/B1 eco_tid_map_valid_kept# tid_map_q[10][4]
connect _097345_/A2 _027881_            # tid_map_q[11][4]
connect _097345_/A3 net6065             # tid_map_q[11][4]
connect _096077_/A2 _028679_            # tid_map_q[4][4]
connect _096077_/A3 _028679_            # tid_map_q[4][4]
connect _096542_/A2 _028679_            # tid_map_q[6][4]
connect _096542_/A3 _028679_            # tid_map_q[6][4]
connect _096546_/A2 _028679_            # tid_map_q[12][4]
connect _096546_/A3 _028679_            # tid_map_q[12][4]
connect _096082_/A2 _028679_            # tid_map_q[14][4]
connect _096082_/A3 _028679_            # tid_map_q[14][4]
