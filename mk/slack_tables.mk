# Slack table self-test

SLACK_TABLES_DIR ?= build/checks/selftest
SLACK_TABLES_LOG := $(SLACK_TABLES_DIR)/slack_tables.log

.PHONY: selftest-slack-tables

# Time a bounded path that misses behind a slow clock tree
# The flow's report_slack must read what report_checks reads for every path
# group, corner and side. The log must end in a pass, so that a Tcl error or
# a missing library fails too.
selftest-slack-tables: tests/cases/slack_tables.tcl tests/cases/slack_tables_bound.v tests/cases/slack_tables_bound.sdc flow/common.tcl
	@mkdir -p $(SLACK_TABLES_DIR)
	@echo "selftest: slack tables"
	@SLACK_TABLES_DIR=$(SLACK_TABLES_DIR) sta -no_splash -exit tests/cases/slack_tables.tcl > $(SLACK_TABLES_LOG) 2>&1; \
	  status=$$?; \
	  grep -E "^slack tables:|Error" $(SLACK_TABLES_LOG); \
	  if [ $$status -ne 0 ] || ! grep -q "^slack tables: PASS" $(SLACK_TABLES_LOG); then \
	    echo "selftest: slack tables disagree with report_checks, see $(SLACK_TABLES_LOG)"; exit 1; fi
	@echo "selftest: slack tables agree with report_checks"
