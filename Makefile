# acs_core build

.DEFAULT_GOAL := place

include flow/flow.mk
include mk/checks.mk
include mk/views.mk
include mk/eco.mk
include mk/eco_equiv.mk
include mk/eco_flow.mk
