# Command line of the hand-off views' sessions, for flow/views.mk

VIEWS_THREADS := 1

# A session of flow/views.tcl: $(1) log stem, $(2) its environment
run_views = $(2) $(LAYPNR) -threads $(VIEWS_THREADS) -exit -log $(1).log flow/views.tcl > $(1).out 2>&1
