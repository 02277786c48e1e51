# ASAP7 as both levels use it, read where the platform lies

set platform [file join $::env(FLOW_HOME) platforms asap7]

set ::kit(tech_lef) [file join $platform lef asap7_tech_1x_201209.lef]
set ::kit(cell_lefs) [list \
    [file join $platform lef asap7sc7p5t_28_R_1x_220121a.lef] \
    [file join $platform lef asap7sc7p5t_28_L_1x_220121a.lef] \
    [file join $platform lef asap7sc7p5t_28_SL_1x_220121a.lef]]
set ::kit(cell_gds) [list \
    [file join $platform gds asap7sc7p5t_28_R_220121a.gds] \
    [file join $platform gds asap7sc7p5t_28_L_220121a.gds] \
    [file join $platform gds asap7sc7p5t_28_SL_220121a.gds]]
set ::kit(layer_map) [file join $platform KLayout asap7.lyt]

# SRAM views
set ::kit(macro_lefs) [list [file join $platform lef fakeram_256x64.lef]]
set ::kit(macro_liberty) [list [file join $platform lib NLDM fakeram_256x64.lib]]
# The kit's SRAM has no layout, as in the stock flow.
set ::kit(empty_gds) {fakeram.*}

# timing views by threshold voltage and corner
set ::kit(vts) {LVT RVT SLVT}
set ::kit(liberty_dir) [file join $platform lib NLDM]
set ::kit(liberty_templates) {
    asap7sc7p5t_AO_%1$s_%2$s_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_%1$s_%2$s_nldm_220122.lib.gz
    asap7sc7p5t_OA_%1$s_%2$s_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_%1$s_%2$s_nldm_220123.lib
    asap7sc7p5t_SIMPLE_%1$s_%2$s_nldm_211120.lib.gz
}
set ::kit(rc_file) [file join $platform setRC.tcl]
set ::kit(rcx_rules) [file join $platform rcx_patterns.rules]
set ::kit(clock_wire_layer) M5

# rows and tracks
set ::kit(site) asap7sc7p5t
set ::kit(row_height) 0.270
set ::kit(site_width) 0.054
set ::kit(tracks_file) [file join $platform openRoad make_tracks.tcl]

# physical cells
set ::kit(tap_cell) TAPCELL_ASAP7_75t_R
# Fill must match the implant of its neighbours, so each flavour has its own.
set ::kit(fill_cells) {}
foreach flavour {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend ::kit(fill_cells) ${cell}_ASAP7_75t_$flavour
    }
}

# Weak cells are barred as the platform bars them. The hold delay cells are
# freed for hold repair alone, which the SRAM inputs need in numbers.
set ::kit(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
set ::kit(hold_cells) {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set ::kit(slvt_cells) {*_ASAP7_75t_SL}

# Scan flop of each plain flop, by regular expression on the master name.
# SDFH keeps the pins D, CLK and QN and adds SI and SE.
set ::kit(scan_swap) {{^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} {SDFHx\1_ASAP7_75t_\2}}

# Spare group, in two rows: kind, master, count. LVT at x1 or x2, with the
# tie cells that hold every spare input.
set ::kit(spare_rows) {
    {sdfh SDFHx1_ASAP7_75t_L 1 inv INVx1_ASAP7_75t_L 2 buf BUFx2_ASAP7_75t_L 1 xor2 XOR2x1_ASAP7_75t_L 1
     tiehi TIEHIx1_ASAP7_75t_L 1 tielo TIELOx1_ASAP7_75t_L 1}
    {nand2 NAND2x1_ASAP7_75t_L 2 nor2 NOR2x1_ASAP7_75t_L 2 aoi21 AOI21x1_ASAP7_75t_L 1 oai21 OAI21x1_ASAP7_75t_L 1
     and3 AND3x1_ASAP7_75t_L 1 or3 OR3x1_ASAP7_75t_L 1}
}
