# ============================================================================
# layout_picture.tcl  Layout picture of a database for the documents
# ============================================================================

read_db $::env(PICTURE_DB)
gui::show "source $::env(PICTURE_VIEW)" false
