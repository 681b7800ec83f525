# Fixture settings with signals allowed up to TopMetal1
include $(dir $(DESIGN_CONFIG))mini_config.mk
export MAX_ROUTING_LAYER = TopMetal1
