# zunyite_sfa's abstract and slow model in the wrapper, linked by the layout tool

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) { read_lef $lef }
read_lef $::env(ABSTRACT)
foreach lib $::env(WRAPPER_LIBS) { read_liberty $lib }
read_liberty $::env(MODEL)
read_verilog tests/handoff/wrapper.v
link_design handoff_wrapper

set block [ord::get_db_block]
set instance [$block findInst block]
set master [expr {$instance eq "NULL" ? "" : [$instance getMaster]}]
if {$master ne "" && [$master getName] eq $::env(TOP) && [$master isBlock]} {
    set pins [llength [$master getMTerms]]
    set size "[expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"
    puts "PASS wrapper linked: [llength [$block getInsts]] instances, block of $::env(TOP) from the abstract, $pins pins, $size"
} else {
    puts "FAIL wrapper linked: no block instance of $::env(TOP) from the abstract"
    exit 1
}
