# Commands the project needs

PROJECT_COMMANDS = signoff make python3 verilator klayout bc $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) $(OPENROAD) yosys sby

.PHONY: check-commands

# Stop early on a command that is not installed
check-commands:
	@missing=""; \
	for command in $(PROJECT_COMMANDS); do \
		command -v $$command > /dev/null || missing="$$missing $$command"; \
	done; \
	if [ -n "$$missing" ]; then echo "check-commands: FAIL, missing:$$missing"; exit 1; fi; \
	echo "check-commands: $(words $(PROJECT_COMMANDS)) commands found"
