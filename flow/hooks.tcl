# Options that only the router in use takes come from the tool folder, and
# are left out when LAYOUT_HOOKS is empty.
set placement_options {}
set tree_options {}
set hub_tree_options {}
set tie_options {}
set repair_options {}
set hold_options {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}
