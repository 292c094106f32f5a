# the flow's synthesis is flat, so the RTL is mapped again with its hierarchy
# kept; counts differ a little from the flat netlist
yosys -import

set liberty_args {}
foreach lib $::env(SCP_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach pattern $::env(SCP_DONT_USE) {
  lappend dont_use_args -dont_use $pattern
}

read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top scp {*}$::env(SCP_RTL)
hierarchy -check -top scp
synth -top scp -noabc
dfflibmap {*}$liberty_args {*}$dont_use_args
abc -script $::env(SCP_ABC_SCRIPT) -D 1111 {*}$liberty_args {*}$dont_use_args
opt_clean -purge
tee -q -o $::env(SCP_UNITS_JSON) stat -json {*}$liberty_args -top scp
