yosys -import

# macro and cell models as black boxes
foreach model [split $::env(RESET_DOMAINS_MODELS)] {
  read_verilog -lib $model
}

# the rtl as the flow reads it, flattened
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions --top $::env(RESET_DOMAINS_TOP) \
  {*}[split $::env(RESET_DOMAINS_FILES)]
setattr -unset init
hierarchy -check -top $::env(RESET_DOMAINS_TOP)
yosys proc
flatten
memory
opt_clean
check -assert
write_json $::env(RESET_DOMAINS_JSON)
