# ============================================================================
# layout_picture.tcl  Layout picture of a database for the documents
# ============================================================================

# Run as 'openroad -gui' with QT_QPA_PLATFORM=offscreen.
read_db $::env(PICTURE_DB)
source $::env(PICTURE_VIEW)
