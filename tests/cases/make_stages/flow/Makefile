# Stand-in for the flow's Makefile in the make stage test: every goal goes to
# stub.py with the variables that the project's Makefile passes.
SELF := $(lastword $(MAKEFILE_LIST))
STUB := $(dir $(SELF))../stub.py

$(SELF): ;
FORCE: ;
%: FORCE
	@python3 $(STUB) orfs '$@' 'DESIGN_CONFIG=$(DESIGN_CONFIG)' 'WORK_HOME=$(WORK_HOME)' \
		'FLOW_VARIANT=$(FLOW_VARIANT)' 'RUN_SCRIPT=$(RUN_SCRIPT)' 'CORNERS=$(CORNERS)' \
		'ECO_SPEF=$(ECO_SPEF)' 'ECO_FROM=$(ECO_FROM)' 'VIEW_SOURCE=$(VIEW_SOURCE)'
