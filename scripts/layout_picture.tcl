# Layout picture

# Database and picture from the environment
read_db $::env(HJE_PICTURE_DB)
set picture $::env(HJE_PICTURE)
set congestion [expr {[info exists ::env(HJE_PICTURE_CONGESTION)] && $::env(HJE_PICTURE_CONGESTION)}]

# Draw cells and macros, with the units in colours, or the congestion map over the macros
proc draw {picture congestion} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  if {$congestion} {
    # The map fills only from a global route run with the viewer open, so route again here with the flow's layer
    # settings, which the database keeps
    global_route -allow_congestion
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing rebuild
    gui::set_heatmap Routing ShowLegend 1
  } else {
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    set group 0
    foreach pattern {u_bump* u_scatter* u_bank_tile* u_probe* u_egress* u_ingress* u_prefix* u_regs*} {
      select -name $pattern -type Inst -highlight $group
      incr group
    }
  }
  save_image -resolution 0.25 $picture
}
gui::show "draw $picture $congestion" false
puts "Wrote $picture"
