# The flow's settings with a slow-corner cell Liberty that does not exist
include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/config.mk
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_none_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
