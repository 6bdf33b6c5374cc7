# Trial of the tile's metal-only ECO stage, recorded and not released
# An inverter pair from group spare_mid_16 goes into _02147_ (slack 2.5 ns), and the group's flop
# takes _03713_ (slack 1.6 ns) on its D, with its Q on its chain alone. The function does not change.
net eco_trial_pair_middle
net eco_trial_pair_out
disconnect spare_mid_16_inv0 A
disconnect spare_mid_16_inv1 A
disconnect _18020_ A
connect spare_mid_16_inv0 A _02147_
connect spare_mid_16_inv0 Y eco_trial_pair_middle
connect spare_mid_16_inv1 A eco_trial_pair_middle
connect spare_mid_16_inv1 Y eco_trial_pair_out
connect _18020_ A eco_trial_pair_out
disconnect spare_mid_16_ff D
connect spare_mid_16_ff D _03713_
