read_sdc $::env(SDC_FILE)
source $rc_script
set_dont_use $layout_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
