# ============================================================================
# save_picture.tcl : layout picture of a database
# ============================================================================
# Run as: PICTURE_ODB=X.odb PICTURE_PNG=Y.png QT_QPA_PLATFORM=offscreen
#         openroad -no_init flow/scripts/save_picture.tcl

read_db $::env(PICTURE_ODB)

# The GUI draws only once it is shown, so the picture is taken in its event loop.
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.1}]
# Layers named in PICTURE_HIDE, such as the top's supply mesh, are left out.
set hide ""
if {[info exists ::env(PICTURE_HIDE)]} {
  foreach layer $::env(PICTURE_HIDE) {
    append hide "gui::set_display_controls \"Layers/$layer\" visible false; "
  }
}
gui::show "${hide}save_image -resolution $resolution $::env(PICTURE_PNG); exit" false
