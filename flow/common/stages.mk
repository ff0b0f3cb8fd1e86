# A stage runs again when the content of its inputs changes, never because of
# their dates. Its stamp holds the sha256 of the input files and settings, and
# the stamp of the stage before it is one of those inputs.
#
# $(call run_stage,STAMP,INPUT FILES,SETTINGS,RESULT,COMMAND)
define run_stage
	@mkdir -p $(dir $(1))
	@hash=$$({ sha256sum $(2); echo "$(3)"; } | sha256sum | cut -c1-64); \
	if [ -f $(4) ] && [ "$$(cat $(1) 2>/dev/null)" = "$$hash" ]; then \
	    echo "$(notdir $(1)): inputs unchanged"; \
	else \
	    rm -f $(1) && $(5) && echo $$hash > $(1); \
	fi
endef
