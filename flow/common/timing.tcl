# constraints and wire values of a stage that reads a database
read_sdc [mode_sdc $level func]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# cells that steps may not add: fractional sizes, flops without a scan
# twin, and scan flops, which only the scan stage brings in
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* SDFL* ICGx*DC*}
