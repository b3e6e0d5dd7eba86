# Timing libraries of one corner

if {[info commands suppress_message] ne ""} {
    suppress_message STA 1122
}
set platform $::env(FLOW_HOME)/platforms/asap7
set process $::env(CORNER)
foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $process]
    }
}

# The SRAM has a typical view only, so every corner reads it and its paths are estimates
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
