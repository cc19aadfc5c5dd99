yosys -import

foreach lib $::env(LIB_FILES) {
    read_liberty -lib $lib
}
read_verilog -icells $::env(LOWER_IN)
hierarchy -top $::env(TOP)

# Word cells become single-bit gates and flip-flops, one per register bit, with the kit cells
# left as instances. The x bits that the lowering of indexed reads adds are tied low, because
# the proof takes no x on a gate input.
techmap
setundef -zero

# registers that nothing reads stay, so that every register is counted by name
setattr -set keep 1 {t:$_*DFF*}
opt_clean

stat
write_verilog -noattr -noexpr $::env(LOWER_OUT)
