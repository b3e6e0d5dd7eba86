# Faults planted in the own checks' inputs

[[fault]]
name = "scan_chain_longer"
build = "python3 tests/faults/lengthen_chain.py build/pnce/layout/logs/asap7/pnce/base/3_3_place_gp.log 3"
command = "make scan-sim"
says = "chain  3: 1204 flops, FAIL"
needs = ["build/pnce/layout/results/asap7/pnce/eco/6_final.v"]

[[fault]]
name = "out_valid_without_reset"
patch = "tests/faults/out_valid_reset.patch"
command = "make xcheck"
says = "m_axis_tvalid unknown"

[[fault]]
name = "cells_all_slvt"
build = "sed -i -E 's/_ASAP7_75t_R /_ASAP7_75t_SL /' build/pnce/layout/results/asap7/pnce/eco/6_final.v"
command = "make slvt-share"
says = "(at most 28%): FAIL"
needs = ["build/pnce/layout/results/asap7/pnce/eco/6_final.v"]

[[fault]]
name = "final_def_as_floorplan"
build = "cp build/pnce/layout/results/asap7/pnce/eco/6_final.def build/pnce/layout/results/asap7/pnce/base/2_floorplan.def"
command = "make outline"
says = "floorplan before the tree and repairs: FAIL"
needs = ["build/pnce/layout/results/asap7/pnce/eco/6_final.def", "build/pnce/layout/results/asap7/pnce/base/2_floorplan.def"]

[[fault]]
name = "cascade_pin_moved"
build = "python3 tests/faults/move_pin.py build/pnce/layout/results/asap7/pnce/eco/6_final.def build/pnce/moved.def 'casc_e_sum_num[7]' 144 && mv build/pnce/moved.def build/pnce/layout/results/asap7/pnce/eco/6_final.def"
command = "make cascade-pins"
says = "cascade pin match: FAIL"
needs = ["build/pnce/layout/results/asap7/pnce/eco/6_final.def"]

[[fault]]
name = "view_arc_late"
build = "python3 tests/faults/shift_arc.py build/pnce/handoff/pnce_SS.lib build/pnce/shifted.lib 'casc_e_sum_num[0]' 20 && mv build/pnce/shifted.lib build/pnce/handoff/pnce_SS.lib"
command = "make check-views VIEW_CASES=func:SS:budget"
says = "check-views: 0 passed, 1 failed"
needs = ["build/pnce/handoff/pnce_SS.lib", "build/pnce/layout/results/asap7/pnce/eco/6_final.v", "build/pnce/layout/results/asap7/pnce/eco/6_final.spef"]

[[fault]]
name = "shift_view_arc_late"
build = "python3 tests/faults/shift_arc.py build/pnce/handoff/pnce_shift_SS.lib build/pnce/shifted.lib 'scan_out[3]' 20 && mv build/pnce/shifted.lib build/pnce/handoff/pnce_shift_SS.lib"
command = "make check-views VIEW_CASES=shift:SS:budget"
says = "check-views: 0 passed, 1 failed"
needs = ["build/pnce/handoff/pnce_shift_SS.lib", "build/pnce/layout/results/asap7/pnce/eco/6_final.v", "build/pnce/layout/results/asap7/pnce/eco/6_final.spef"]

[[fault]]
name = "view_sum_valid_early"
build = "python3 tests/faults/shift_arc.py build/pnce/handoff/pnce_FF.lib build/pnce/shifted.lib casc_e_sum_valid -200 && mv build/pnce/shifted.lib build/pnce/handoff/pnce_FF.lib"
command = "make abutment-sta ABUTMENT_CORNERS=FF"
says = "abutment-sta: 0 passed, 1 failed"
needs = ["build/pnce/handoff/pnce_FF.lib", "build/pnce/layout/results/asap7/pnce/eco/6_final.v"]

[[fault]]
name = "clock_wires_ten_times"
build = "sed -i '1,40s/^[*]C_UNIT 1 PF$/*C_UNIT 10 PF/' build/pnce/layout/results/asap7/pnce/eco/6_final.spef && grep -q '^[*]C_UNIT 10 PF$' build/pnce/layout/results/asap7/pnce/eco/6_final.spef"
command = "make clock_report"
says = "MISSED"
needs = ["build/pnce/layout/results/asap7/pnce/eco/6_final.def", "build/pnce/layout/results/asap7/pnce/eco/6_final.spef"]

[[fault]]
name = "idle_window_at_full_load"
build = "cp build/pnce/checks/idle/625/load.txt build/pnce/checks/idle/625/idle.txt"
command = "make idle-ratio"
says = "idle power: FAIL"
needs = ["build/pnce/checks/idle/625/load.txt", "build/pnce/checks/idle/625/idle.txt", "build/pnce/layout/results/asap7/pnce/eco/6_final.def", "build/pnce/layout/results/asap7/pnce/eco/6_final.spef"]

[[fault]]
name = "committed_view_taller"
build = "sed -i 's/SIZE 314.82 BY 198.72 ;/SIZE 314.82 BY 199.72 ;/' views/pnce.lef"
fails = "rebuilt"
