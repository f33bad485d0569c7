# lint by the synthesis tool's reader: $(call lint_rtl,TOP,FILES,LOG)
# Its exit status is not read, so the log's last line decides.
lint_rtl = LINT_TOP=$(1) LINT_FILES="$(2)" gatesyn tools/lint.tcl > $(3) 2>&1; \
	! grep -q "^ERROR" $(3) && grep -q "^lint: $(1) elaborated" $(3)
