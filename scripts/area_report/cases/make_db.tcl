# ---------------------------------------------------------------------
# make_db.tcl   small placed-free database of one case netlist
# ---------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $platform/asap7_tech_1x_201209.lef
read_lef $platform/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/asap7sc7p5t_28_SL_1x_220121a.lef

read_verilog $::env(CASE_NETLIST)
link_design $::env(CASE_TOP)
initialize_floorplan -die_area {0 0 10 10} -core_area {1 1 9 9} -site asap7sc7p5t
write_db $::env(CASE_ODB)
