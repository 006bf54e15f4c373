# Synthesis
yosys -import

set top $::env(TOP)
set out $::env(OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Read kit cells and macros as black boxes
read_liberty -lib $cells
foreach view [glob $kit/sg13g2_sram/lib/RM_IHPSG13_*P_512x*_c2_bm_bist_slow_1p08V_125C.lib] {
    read_liberty -lib $view
}
if {[info exists ::env(PADS)]} {
    read_liberty -lib $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
}

# Read the RTL, with hardened blocks as black boxes
if {[info exists ::env(BOXES)]} {
    foreach file $::env(BOXES) {
        read_verilog -lib $file
    }
}
foreach file $::env(RTL) {
    read_verilog -defer $file
}
hierarchy -check -top $top

# Keep the kit cells and macros that the RTL instantiates
select -set instantiated t:sg13g2_* t:RM_IHPSG13_*
setattr -set keep 1 @instantiated
select -clear

# Keep the units apart so that their cells can be counted, and flatten everything inside them
select -set units $top/* %M
setattr -mod -set keep_hierarchy 1 @units
select -clear

# Elaborate and optimise; the generic ABC pass is left out, since it turns adders into ripple chains
synth -top $top -flatten -noabc
opt -purge

# Name registers after the wires they drive
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}
yosys rename -wire -suffix _reg {t:$_*DLATCH*}

# Map flip-flops and logic at the slow corner
set unused {-dont_use sg13g2_lgcp_1 -dont_use sg13g2_sighold -dont_use sg13g2_slgcp_1 -dont_use sg13g2_dfrbp_2 -dont_use sg13g2_IOPad*}
dfflibmap -liberty $cells {*}$unused
opt
setundef -zero
abc -script $::env(FLOW)/abc.script -liberty $cells {*}$unused -D [expr {round($::env(PERIOD_NS) * 1000)}]
opt_clean -purge

# Count cells by unit before flattening
tee -q -o $out/stat.json stat -liberty $cells -json -top $top
tee -q -o $out/stat.txt stat -liberty $cells -top $top

# Flatten and write the netlist
setattr -mod -unset keep_hierarchy A:keep_hierarchy
flatten
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
