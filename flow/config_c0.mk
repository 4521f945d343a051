# ==============================================================================
# config_c0.mk              Flow settings of revision C0
# ==============================================================================

# C0 is B0 at 64 range gates in the same slot, so it starts from B0's
# settings: the lanes alone through ABC, A0's core, the tree without dummy
# loads, 25 percent repair margins and a 10 percent antenna ratio margin
include $(dir $(lastword $(MAKEFILE_LIST)))config_b0.mk

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# B0's leaf goal of 0.20 ns at ss on placement parasitics came to 0.236 ns
# extracted and 149.87 ps at tt on its worst clock pin, against the 150 ps
# limit. Scaled by the same ratios, 0.18 ns puts the worst pin near 135 ps
# at tt, under the 140 ps aim with room for the larger tree of 64 gates.
export CLOCK_LEAF_SLEW = 0.18

# The leaf slew repair split the lane gate and group buffers' nets, whose
# twins loaded the east quarter net to 8 loads and 0.81 ns of slew at ss
# after its crowding check, and slices 2 and 3 came 0.2 to 0.5 ns late. The
# crowding check runs again after the leaf slew repair.
export CLOCK_SPLIT_AGAIN = 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# C0's tree came to 0.501 ns of skew at ss on placement parasitics, and B0's
# grew by 0.19 ns once extracted, which would leave C0 near the 0.7 ns
# limit. Pads after routing bring the early leaves within 0.5 ns of the
# latest clk pin, under the 0.55 ns aim. The pad check now compares database
# names, so bracketed leaves can take a pad.
export CLOCK_PAD_GOAL = 0.5

# On C0-R8's routes the latest clk pins, 0.47 ns after the mean at ss, lay
# below tree buffers whose own stage took 0.57 to 0.73 ns, where most take
# about 0.5, and the pads below had to bring every other leaf to within
# 0.5 ns of them. Each buffer whose sinks come more than 0.25 ns after the
# mean on average and whose stage takes more than 0.55 ns gets a twin that
# drives half its loads (flow/route_split.tcl); seven were found there.
export CLOCK_SPLIT_GOAL  = 0.25
export CLOCK_SPLIT_DELAY = 0.55

# On C0-R5 the tree step's pads ahead of split leaves took 0.45 to 0.50 ns
# once routed, and their pins came up to 0.49 ns after the mean of all clk
# pins (5.389 ns), 0.813 ns of skew. Tree pads whose pins come more than
# 0.25 ns after the mean are resized to faster buffers first. In a trial on
# C0-R5's routes that resized five of six, took the latest pin from 5.878 to
# 5.679 ns, and the pads below then needed 62 cells where they had taken 247.
export CLOCK_LATE_GOAL = 0.25

# On C0-t4, 104 early leaves took no pad because it would take shift-mode
# paths into them under the hold margin, by 0.01 to 0.12 ns on most. Such a
# pad is now taken with a delay cell before each such register's scan data
# pin, for shortfalls of up to 0.30 ns; the largest cell gives 0.39 ns at ff.
export SCAN_DELAY_CAP = 0.30


# On C0-t4 the global router put 1,022 um of the west half net on met1 and
# 492 um on met2, at 0.89 ohm per um against 0.157 on met3 and met4, and the
# west branches came about 0.35 ns after the east ones once extracted; its
# clock layer range did not move them. The trunk nets are routed again on
# met3 and met4 ahead of the stage's extraction (flow/route_trunk.tcl). On
# C0-t4's routes that brought the extracted skew at ss from 0.715 ns to
# 0.472 ns, with the branch means within 0.22 ns of each other.
export CLOCK_TRUNK_LAYERS = met3-met4
