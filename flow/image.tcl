# ------------------------------------------------------------------
# image.tcl  picture of a database by OpenROAD's viewer, off screen
# ------------------------------------------------------------------
#
#   QT_QPA_PLATFORM=offscreen INPUT=6_final.odb OUTPUT=picture.png \
#   VIEW=routed openroad -no_init -exit flow/image.tcl
#
# VIEW "routed" shows the signal and clock wiring and the macros, and
# "placed" the cells and the macros; supply nets are hidden in both.
# Both fill the macros in blue and the M6 framer bands in yellow.
# The picture is 1,300 pixels high. KLayout took over two hours to
# draw a routed partition from its DEF; this takes seconds.

read_db $::env(INPUT)
set ::image_output $::env(OUTPUT)
set ::image_view   $::env(VIEW)
gui::show "source [file normalize [file dirname [info script]]]/image_view.tcl" false
