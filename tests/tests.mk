.PHONY: test xprop

test:
	scripts/ci_test.sh

xprop:
	scripts/xprop.sh
