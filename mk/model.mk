# ============================================================================
# model.mk  Murphi models of the packet and pipeline rules
# ============================================================================

.PHONY: model
model:
	$(MAKE) -C $(ROOT)/model/murphi
