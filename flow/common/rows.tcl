# ============================================================================
# rows.tcl  Row cutting around macros with their halos
# ============================================================================

# The kit has no tap or end cells. Rows are removed under each macro and
# within its halo, so no cell can sit in a keep-out.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
