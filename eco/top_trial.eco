# Trial of the top's metal-only ECO stage, recorded and not released
# An inverter pair from group spare_spine_27 goes into _09496_ (slack 3.9 ns), and the group's flop
# takes _09552_ (slack 3.3 ns) on its D, with its Q on its chain alone. The function does not change.
net eco_trial_pair_middle
net eco_trial_pair_out
disconnect spare_spine_27_inv0 A
disconnect spare_spine_27_inv1 A
disconnect _37938_ B
connect spare_spine_27_inv0 A _09496_
connect spare_spine_27_inv0 Y eco_trial_pair_middle
connect spare_spine_27_inv1 A eco_trial_pair_middle
connect spare_spine_27_inv1 Y eco_trial_pair_out
connect _37938_ B eco_trial_pair_out
disconnect spare_spine_27_ff D
connect spare_spine_27_ff D _09552_
