# Liberty of record
# Every step that times or sizes cells reads the kit's installed standard-cell
# library and the memory's views by these names. The physical views (LEF,
# GDS) stay the flow platform's, whose cell footprints are the same.
LIBRARY_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LIBRARY_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LIBRARY_MEMORY = RM_IHPSG13_1P_512x32_c2_bm_bist

export LIBRARY_REVISION = 0.1.4
export LIB_STDCELL_SLOW = $(LIBRARY_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export LIB_STDCELL_TYP = $(LIBRARY_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
export LIB_STDCELL_FAST = $(LIBRARY_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
export LIB_SRAM_SLOW = $(LIBRARY_KIT)/sg13g2_sram/lib/$(LIBRARY_MEMORY)_slow_1p08V_125C.lib
export LIB_SRAM_TYP = $(LIBRARY_KIT)/sg13g2_sram/lib/$(LIBRARY_MEMORY)_typ_1p20V_25C.lib
export LIB_SRAM_FAST = $(LIBRARY_KIT)/sg13g2_sram/lib/$(LIBRARY_MEMORY)_fast_1p32V_m55C.lib

# each step notes the files it read here
export LIBRARY_RECORD_DIR = $(LIBRARY_ROOT)/build/libraries
