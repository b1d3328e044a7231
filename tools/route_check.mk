# The router's own check of the final database, beside sign-off's routing check

ROUTE_CHECK_DB ?= $(FLOW_DIR)/final/dbf_final.odb
ROUTE_CHECK_DIR ?= build/checks/route
ROUTE_CHECK_THREADS := 2

.PHONY: route-check route-check-fault

# One run: $(1) log stem, $(2) 1 to plant the fault
route_check_run = ROUTE_CHECK_DB=$(ROUTE_CHECK_DB) ROUTE_CHECK_REPORT=$(1).rpt ROUTE_CHECK_FAULT=$(2) \
	$(LAYPNR) -threads $(ROUTE_CHECK_THREADS) -exit tools/route_check.tcl > $(1).log 2>&1

route-check: $(ROUTE_CHECK_DB)
	@mkdir -p $(ROUTE_CHECK_DIR)
	@$(call route_check_run,$(ROUTE_CHECK_DIR)/route,0); status=$$?; \
	grep "^route-check " $(ROUTE_CHECK_DIR)/route.log || tail -5 $(ROUTE_CHECK_DIR)/route.log; \
	test $$status -eq 0 && grep -q "^route-check PASS" $(ROUTE_CHECK_DIR)/route.log

# The check must fail on the database with a Metal2 wire planted off its track
route-check-fault: $(ROUTE_CHECK_DB)
	@mkdir -p $(ROUTE_CHECK_DIR)
	@$(call route_check_run,$(ROUTE_CHECK_DIR)/fault,1); \
	grep "^route-check " $(ROUTE_CHECK_DIR)/fault.log || tail -5 $(ROUTE_CHECK_DIR)/fault.log; \
	grep -q "^route-check FAIL: [1-9]" $(ROUTE_CHECK_DIR)/fault.log
