# Synthesis of one level: gatesyn tools/synth.tcl LEVEL OUT_DIR SDC_FILES.. -- RTL_FILES..

set level [lindex $argv 0]
set out_dir [lindex $argv 1]
set split [lsearch -exact $argv --]
set sdc_files [lrange $argv 2 [expr {$split - 1}]]
set rtl_files [lrange $argv [expr {$split + 1}] end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir

set_thread_count 4

# Libraries
# The stdcell Liberty goes first, since the first file sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
if {$level eq "tpg_top"} {
    read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
    read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
}

# Cells left to later steps
# Scan flops come with the scan swap and delay cells with hold repair. The Liberty bars sg13g2_slgcp_1, which the
# clock gate wrapper places by hand, so it is freed again; clock gating stays off, so no other gate is inferred.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_fill_* sg13g2_decap_*}
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# Registers
# Every register of the RTL keeps its name and polarity, so that sign-off can pair it with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
# The tile is built flat. The top keeps every tpg_tile as a black box, since the tiles are hardened apart.
if {$level eq "tpg_top"} {
    set_reset_inputs {rst_tp_n presetn}
    read_rtl -top tpg_top -blackbox tpg_tile $rtl_files
} else {
    set_reset_inputs {rst_tp_n}
    read_rtl -top $level $rtl_files
}
foreach sdc $sdc_files {
    read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $out_dir/stages

# Results
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_check_types > $out_dir/checks.txt
write_netlist $out_dir/$level.v
