# ============================================================================
# test.mk  Unit benches of the slice and the egress merge
# ============================================================================

.PHONY: test
test:
	cd $(ROOT) && tests/run_tests.sh
