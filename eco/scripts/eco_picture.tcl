# Picture of the release 1.2 ECO's cells in the changed slice: the area
# around them, with the new cells highlighted. Runs in the GUI session
# (openroad -gui), which may be offscreen.
# Reads DEF, PNG, AREA (x0 y0 x1 y1 in um) and RES (um a pixel).

source flow/common/platform.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
    read_lef $lef
}
read_def $::env(DEF)

set found 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match eco_tick_* $name] || [string match {u_collectors.tick_count*} $name]} {
        gui::highlight_inst $name 0
        incr found
    }
}
if {$found != 43} {
    error "eco_picture: $found new cells found, expected 43"
}
# Cells only: wires and supply straps hidden
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
save_image -area $::env(AREA) -resolution $::env(RES) $::env(PNG)
