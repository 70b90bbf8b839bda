# Setup repair after global route aims at the tree stage's margin
set ::env(SETUP_SLACK_MARGIN) $::env(SBD_TREE_SETUP_MARGIN)
