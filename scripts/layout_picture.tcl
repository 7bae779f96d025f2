# Layout picture

# Database and picture from the environment
read_db $::env(HJE_PICTURE_DB)
set picture $::env(HJE_PICTURE)

# Draw cells and macros, with the units in colours
proc draw {picture} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible true
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set group 0
  foreach pattern {u_bump* u_scatter* u_bank_tile* u_probe* u_egress* u_ingress* u_prefix* u_regs*} {
    select -name $pattern -type Inst -highlight $group
    incr group
  }
  save_image -resolution 0.25 $picture
}
gui::show "draw $picture" false
puts "Wrote $picture"
