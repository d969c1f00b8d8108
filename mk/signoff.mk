# SIGN-OFF
# Both levels are built from the committed files, A0 and then B0, then the
# sign-off command and the project's own checks run one after another. Every
# check runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_CHECKS := slice-signoff top-signoff slice-b0-signoff top-b0-signoff scan-shift-slice scan-shift-top \
	four-state flat-timing metrics-slice metrics-top scan-shift-slice-b0 scan-shift-top-b0 flat-timing-b0 \
	metrics-slice-b0 metrics-top-b0

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory slice-final
	$(MAKE) --no-print-directory top-final
	$(MAKE) --no-print-directory top-b0
	@failed=""; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"
