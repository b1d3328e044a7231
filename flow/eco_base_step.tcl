# A step of the base's flow on a late change's folder
# The base's scripts read their folder and thread count from the settings, which they source themselves, so
# traces keep both on the change's values.
trace add variable ::flow_dir write {apply {{args} { set ::flow_dir $::env(ECO_DIR) }}}
trace add variable ::thread_count write {apply {{args} { set ::thread_count $::env(ECO_THREADS) }}}
set ::flow_dir $::env(ECO_DIR)
set ::thread_count $::env(ECO_THREADS)
source $::env(ECO_BASE_STEP)
