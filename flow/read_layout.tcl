# =====================================================================
# read_layout.tcl : kit views and one DEF, for the pictures
# =====================================================================

set kit $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $kit/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $kit/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $kit/fakeram_256x128.lef
read_lef $kit/fakeregfile_128x64.lef
read_def $::env(LAYOUT_DEF)
