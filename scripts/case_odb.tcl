# a database from a hand-written DEF in tests/cases, on the kit's own LEFs
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $lef/fakeram7_128x64.lef
read_def $::env(CASE_DEF)
write_db $::env(CASE_ODB)
