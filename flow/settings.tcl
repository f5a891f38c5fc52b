# Level settings

# Read the level's settings
# The 1.x layouts take the values that each stage gives as its default. A
# derivative names a file of its own in FLOW_SETTINGS, which sets entries of
# the array settings (outline, macro places, grid, spares, check targets).
proc setting {name default} {
    if {[info exists ::settings($name)]} { return $::settings($name) }
    return $default
}
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source $::env(FLOW_SETTINGS)
    puts "flow: settings from $::env(FLOW_SETTINGS): [lsort [array names ::settings]]"
}

# Hand a speed grade's core period to the constraints
if {[info exists ::settings(core_period)]} {
    set ::env(DPD_CORE_PERIOD) $::settings(core_period)
    puts "flow: core_clk at $::settings(core_period) ps"
}
