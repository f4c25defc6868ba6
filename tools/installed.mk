# INSTALLED TOOLS
# The machine image provides the four tools, which CI looks for first.
.PHONY: tools-installed
tools-installed:
	@for tool in $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK); do \
	  command -v $$tool > /dev/null || { echo "$$tool is not on the PATH, and only the machine image provides it"; exit 1; }; \
	done
