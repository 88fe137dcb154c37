# Synthesis of one level at the slow corner
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# We mix LVT, RVT and SLVT and let the leakage price hold SLVT near a third of the cells.
set libraries {}
foreach vt {R L SL} {
    set lib_vt [dict get {R RVT L LVT SL SLVT} $vt]
    foreach group {INVBUF SIMPLE AO OA} {
        lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${lib_vt}_SS_nldm_2*.lib.gz]
    }
    lappend libraries $platform/lib/NLDM/asap7sc7p5t_SEQ_${lib_vt}_SS_nldm_220123.lib
}
lappend libraries {*}$::env(SYNTH_MACRO_LIBS)
read_liberty {*}$libraries
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library {*}[lmap vt {R L SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

# Barred cells
# Scan replaces each flop after synthesis, so only flops with a scan twin may stand: DFFHQNx1 to x3
# become SDFHx1 to x3. The rest of the list is the platform's own.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*
}
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Registers
# Keep every register of the source, of the same polarity, so that the equivalence checks can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
foreach module $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $module
}
read_rtl -top $top -ignore_assertions {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Late derate
# We build for 5% more than the constraints' late derate, which leaves room for what placement,
# the scan flops and repair take.
set_timing_derate -late [expr {1.05 + $::env(SYNTH_EXTRA_DERATE)}]

# Clock gates
# An instantiated gate whose enable is constant would go; we keep them all for scan and the tree.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

synthesize -effort high -stages $::env(SYNTH_STAGES)
report_results
report_cell_usage -flat
report_checks -path_count 5
write_netlist $netlist
