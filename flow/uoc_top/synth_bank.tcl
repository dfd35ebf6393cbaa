# The frontend copies the bank's local parameters and generate variables onto
# its black-box instances. The hardened bank has no parameters, and the timer
# cannot read a parameterized instance of a Liberty cell, so they are dropped.
set dumped [tee -q -s result.string dump t:uoc_bank]
set names {}
foreach {line name} [regexp -all -inline -line {^\s*parameter\s+\\(\S+)} $dumped] {
  lappend names $name
}
foreach name [lsort -unique $names] {
  setparam -unset $name t:uoc_bank
}
