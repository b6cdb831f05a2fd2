# ECO 2 in the bank: DROPS follows the markers by port order

# Each gate takes the free spare of its kind nearest to its anchor cell. Pins
# of release 1.2's layout are named by instance and pin, and their nets are
# read from the layout: in_epoch[0] and in_epoch[1] are the marker register
# at the queue input, in_valid[1:0] the lane register, and the drop logic
# gives three nets to the counter: both lanes valid (_2099_), no drop
# (_2101_) and two drops (u_drops/_172_).

# Held flag, set by a close and cleared by an open or resample. The gates
# read the inverted outputs of the marker, lane and flag registers, so that
# the held state reaches the drop logic within two gates.
eco_gate held_flop   flop  _2101_ {D held_next QN held_n}
eco_gate close_held  nand2 held_flop {A {{in_epoch[0]$_SDFF_PP0_} QN} B held_n Y close_held}
eco_gate marker_open inv   u_drops/_172_ {A {{in_epoch[1]$_SDFF_PP0_} QN} Y marker_open}
eco_gate open_free   ao22  u_drops/_172_ {A1 {{in_epoch[0]$_SDFF_PP0_} QN} A2 held_n Y open_free}

# No increment while held. The held state enters the drop logic beside the
# lane inputs, which come well ahead of the queue count: the two-drop term
# through the both-lanes input, and the no-drop term through both lane
# inputs. The queue keeps a copy of the no-drop term as it was.
eco_gate two_kept    oa21  u_drops/_172_ {A1 marker_open A2 open_free B {_2099_ Y} Y two_kept}
eco_move u_drops/_172_ A two_kept
eco_gate lanes_none  and2  _2101_ {A {{in_valid[1]$_SDFF_PP0_} QN} B {{in_valid[0]$_SDFF_PP0_} QN} Y lanes_none}
eco_gate none_lanes  ao21  lanes_none {A1 {{in_epoch[1]$_SDFF_PP0_} QN} A2 close_held B lanes_none Y none_lanes}
eco_gate queue_none  ao21  u_queue/remap1638 {A1 {_2101_ A1} A2 {_2101_ A2} B {_2101_ B} Y queue_none}
eco_move _2101_ A1 none_lanes
eco_move _2101_ A2 none_lanes
eco_move u_queue/remap1638 A2 queue_none

# Clear by an open or resample: the upper bits and the carry flags take the
# reset, and bits 1 and 0 load the marked cycle's drops, from zero, through a
# multiplexer ahead of their flops. The count's feedback into the adder is
# left alone, since it starts the counter's longest paths. The held flag
# takes the same reset.
eco_gate clear       buf   u_queue/_1428_ {A {u_queue/_1428_ Y} Y clear}

# The marked cycle's one-drop and two-drop terms, taken where the drop
# logic drives them, ahead of the long wires to the adder
eco_gate one_new     nor2  u_drops/_172_ {A {u_drops/_172_ Y} B {_2101_ Y} Y one_new}
eco_gate two_new     or2   u_drops/_172_ {A {u_drops/_172_ Y} Y two_new}

eco_gate clear_high  or2   u_drops/_295_ {A {u_drops/_181_ A} B clear Y clear_high}
eco_gate held_reset  aoi21 held_flop {A1 {{in_epoch[0]$_SDFF_PP0_} QN} A2 held_n B clear_high Y held_next}
eco_gate clear_low   nor2  {u_drops/low[19]$_SDFF_PP0_} {A {u_drops/_181_ A} B clear Y clear_low_gate}
eco_gate clear_drive buf   {u_drops/low[19]$_SDFF_PP0_} {A clear_low_gate Y clear_low}

# Bits 1 and 0 load the new terms on a clear outside reset, and their own
# next state, reset included, otherwise
eco_gate kept        inv   {u_drops/low[0]$_SDFF_PP0_} {A clear Y kept}
eco_gate load        nor2  {u_drops/low[0]$_SDFF_PP0_} {A kept B {u_drops/_181_ A} Y load}
eco_gate load_not    inv   {u_drops/low[0]$_SDFF_PP0_} {A load Y load_not}
eco_gate bit0_load   ao22  {u_drops/low[0]$_SDFF_PP0_} {A1 load A2 one_new B1 load_not B2 {u_drops/_181_ Y} Y bit0_load}
eco_move {u_drops/low[0]$_SDFF_PP0_} D bit0_load
eco_gate bit1_load   ao22  {u_drops/low[1]$_SDFF_PP0_} {A1 load A2 two_new B1 load_not B2 {{u_drops/low[1]$_SDFF_PP0_} D} Y bit1_load}
eco_move {u_drops/low[1]$_SDFF_PP0_} D bit1_load

# The all-ones flag of the lower half reads bit 0's next state for its
# reset, so it takes the clear beside it
eco_gate ones_kept   and2  {u_drops/low_ones$_SDFF_PP0_} {A {u_drops/_181_ Y} B kept Y ones_kept}
eco_move u_drops/_328_ D ones_kept

# Reset pins of the upper bits and the flags: active-high ones
foreach {cell pin} {u_drops/_295_ C u_drops/_316_ C u_drops/_264_ C u_drops/_271_ C} {
  eco_move $cell $pin clear_high
}

# and active-low ones, all but bit 1's
foreach {cell pin} {
  u_drops/_187_ C1 u_drops/_191_ C1 u_drops/_196_ A u_drops/_201_ A u_drops/_206_ A u_drops/_209_ A
  u_drops/_242_ A u_drops/_246_ A u_drops/_250_ A u_drops/_255_ B u_drops/_258_ B
  u_drops/_261_ A1 u_drops/_261_ B1 u_drops/_303_ C1 u_drops/_305_ C1 u_drops/_310_ C1 u_drops/_312_ C1
  u_drops/_319_ C1 u_drops/_321_ A1 u_drops/_321_ B1 u_drops/_329_ D
  u_drops/_285_ C1 u_drops/_289_ C1 u_drops/_292_ B u_drops/_298_ C1
  u_drops/_213_ A u_drops/_218_ A u_drops/_222_ A u_drops/_226_ A u_drops/_231_ A u_drops/_234_ A u_drops/_238_ A
  u_drops/_267_ C1 u_drops/_269_ A1 u_drops/_269_ B1 u_drops/_276_ C1 u_drops/_278_ C1 u_drops/_282_ C1
} {
  eco_move $cell $pin clear_low
}
