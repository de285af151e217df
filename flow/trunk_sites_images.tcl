# Trunk site pictures

read_db $::env(TRUNK_ODB)
set out $::env(TRUNK_OUT)

# Show M1 and M3 to M7, clock and supply nets, pins and blockages
gui::set_display_controls "*" visible false
foreach layer {M1 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Blockages/*" visible true

# Draw each site with its trunk net highlighted
set file [open $::env(TRUNK_PICTURES)]
set sites {}
foreach line [split [read $file] \n] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} { lappend sites $line }
}
close $file
if {[llength $sites] == 0} { error "trunk_sites_images: no site in $::env(TRUNK_PICTURES)" }
foreach site $sites {
    lassign $site name net x0 y0 x1 y1
    gui::clear_highlights -1
    select -type Net -name $net -highlight 0
    gui::clear_selections
    save_image -area [list $x0 $y0 $x1 $y1] -width 700 $out/$name
    # Reduce the palette, so that a picture stays small enough to keep
    exec convert $out/$name -colors 48 $out/$name
    puts "trunk_sites_images: $out/$name ($net)"
}
