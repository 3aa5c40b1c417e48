source /opt/signoff/sdc.tcl
source constraints/frx_context_func.sdc
