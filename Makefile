# acs_core build

.DEFAULT_GOAL := place

include flow/flow.mk
include mk/checks.mk
include mk/views.mk
include mk/formal.mk
include mk/reset_capture.mk
