# Static IR drop of one level for one run

set out $::env(IR_OUT)
file mkdir $out
read_db $::env(IR_ODB)
foreach library $::env(IR_LIBERTY) {
  read_liberty $library
}
read_sdc $::env(IR_SDC)
read_spef $::env(IR_SPEF)
puts "Read $::env(IR_ODB) with its parasitics"

# Annotate the run's activity
read_vcd -scope $::env(IR_SCOPE) $::env(IR_VCD)
report_activity_annotation

# Give each hardened partition the power it draws in this run
foreach {inst milliwatts} $::env(IR_BLOCK_POWER) {
  set_pdnsim_inst_power -inst $inst -power [expr {$milliwatts / 1000.0}]
  puts "Power of $inst set to $milliwatts mW"
}
report_power

# Solve each supply net from its own pins
set_pdnsim_net_voltage -net VDD -voltage $::env(IR_SUPPLY)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  set sources 0
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    incr sources [llength [$bterm getBPins]]
  }
  puts "Net $net fed from $sources pins"
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv -error_file $out/$net.errors.txt
}
