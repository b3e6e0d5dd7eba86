# Faults of the release 1.1 ECO

# The chain faults write the chain vectors again, since a copy of the project
# lacks the built files of over 1 MB

# the restart rule of release 1.0 in the patched copy: the chain runs with an
# east-end reset must see the hidden restart
[[fault]]
name = "eco_restart_rule_of_release_1_0"
build = "sed -i 's/restart <= ~tp_valid | (tot_phase != theta_prev);/restart <= tp_valid \\& (tot_phase != theta_prev);/' build/pnce/eco_1_1/src/rtl/pnce_solver.v && grep -q 'restart <= tp_valid &' build/pnce/eco_1_1/src/rtl/pnce_solver.v"
command = "cd build/pnce/eco_1_1/src && python3 model/gen_cases.py --lanes 2 chain4 chain4_late chain4_late_east chain4_skew_take chain4_skew_bound chain4_skew_beyond chain4_skew_beyond_east chain4_held_east chain4_middle_sum chain4_middle_total chain4_east_then_middle chain4_middle_then_east chain4_all > /dev/null && BENCH_BUILD=../fault_chain bash tests/run_bench.sh chain"
says = "FAIL chain_tb reset_point=late_east"

# totals no longer forwarded while a middle instance is in reset
[[fault]]
name = "eco_total_lost_in_reset"
build = "sed -i 's/        return_valid <= total_valid;/        return_valid <= total_valid \\& ~rst;/' build/pnce/eco_1_1/src/rtl/pnce_cascade.v && grep -q 'return_valid <= total_valid & ~rst;' build/pnce/eco_1_1/src/rtl/pnce_cascade.v"
command = "cd build/pnce/eco_1_1/src && python3 model/gen_cases.py --lanes 2 chain4 chain4_late chain4_late_east chain4_skew_take chain4_skew_bound chain4_skew_beyond chain4_skew_beyond_east chain4_held_east chain4_middle_sum chain4_middle_total chain4_east_then_middle chain4_middle_then_east chain4_all > /dev/null && BENCH_BUILD=../fault_chain bash tests/run_bench.sh chain"
says = "FAIL chain_tb reset_point=middle_total"

# a moved pin in the ECO's layout
[[fault]]
name = "eco_pin_moved"
build = "python3 tests/faults/move_pin.py build/pnce/layout/results/asap7/pnce/eco_1_1/6_final.def build/pnce/moved.def 'casc_e_sum_num[7]' 144 && mv build/pnce/moved.def build/pnce/layout/results/asap7/pnce/eco_1_1/6_final.def"
fails = "frozen"

# a committed view of release 1.1 that the layout does not give
[[fault]]
name = "eco_committed_view_taller"
build = "sed -i 's/SIZE 314.82 BY 198.72 ;/SIZE 314.82 BY 199.72 ;/' views/1.1/pnce.lef"
fails = "rebuilt"
