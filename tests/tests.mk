.PHONY: test xprop

test:
	scripts/ci_test.sh

xprop:
	scripts/xprop.sh

# The project's own checks beside signoff's, run by make signoff.
.PHONY: own-checks
own-checks: xprop checks
