set platform $::env(FLOW_HOME)/platforms/asap7

# stepping B1 synthesizes a patched copy of the RTL
set rtl_root rtl
if {[info exists ::env(RTL_ROOT)]} {
    set rtl_root $::env(RTL_ROOT)
}
set cell_libs $platform/lib/NLDM

# technology and cells
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {R L SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# cell libraries of a corner, base flavor first
proc cell_libs_at {corner} {
    global cell_libs
    set process [dict get {slow SS typical TT fast FF} $corner]
    set libs {}
    foreach flavor {RVT LVT SLVT} {
        lappend libs \
            $cell_libs/asap7sc7p5t_AO_${flavor}_${process}_nldm_211120.lib.gz \
            $cell_libs/asap7sc7p5t_INVBUF_${flavor}_${process}_nldm_220122.lib.gz \
            $cell_libs/asap7sc7p5t_OA_${flavor}_${process}_nldm_211120.lib.gz \
            $cell_libs/asap7sc7p5t_SEQ_${flavor}_${process}_nldm_220123.lib \
            $cell_libs/asap7sc7p5t_SIMPLE_${flavor}_${process}_nldm_211120.lib.gz
    }
    return $libs
}
set slow_libs [cell_libs_at slow]

# one corner a session, the slow one unless named
set corner slow
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
set corner_libs [cell_libs_at $corner]

# barred cells
# the fractional-drive cells are hard to reach on M1, and DFFHQx4 has no scan twin
set dont_use_layout {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDFL* ICG*}
set dont_use_synthesis [concat $dont_use_layout SDFH*]

# the clock-gate wrapper's own cell is freed again after the bars, since the RTL places it by name
set clock_gate_cells {ICGx1_ASAP7_75t_R}

# scan twins
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# rows, rails and taps
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_R
