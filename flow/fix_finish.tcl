source [file dirname [info script]]/setup.tcl

# A metal fix's final layout from the spliced DEF (scripts/splice_nets.py): its database,
# netlist, checks and timing, as flow/metal_fix.tcl writes them where it routes in place
set ::clock_tree_built 1
read_views {slow fast}
read_def $layout_dir/final.def
set reports $layout_dir/reports
check_antennas -report_file $reports/antenna.rpt
drt::check_drc -output_file $reports/final_drc.rpt
write_db $layout_dir/final.odb
write_verilog $layout_dir/final.v
source [file dirname [info script]]/fix_report.tcl
