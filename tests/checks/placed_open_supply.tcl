# Deliberate bad input: a scan flop with its VDD pin unconnected
# expect: FAIL: .* is not on a supply net

read_db $::env(BAD_INPUT_FROM)
set block [ord::get_db_block]

# Disconnect VDD of the first scan flop
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "Disconnected [$inst getName]/VDD"
    break
  }
}

write_db $::env(BAD_INPUT_TO)
