# Revision dma4: the patched sources and their model checks

DMA4_SOURCE := build/dma4
DMA4_MODEL_BUILD := $(CURDIR)/build/dma4-model

.PHONY: dma4-source dma4-model dma4-model-test

# The script compares content hashes and keeps the copy when nothing changed
dma4-source:
	python3 eco/dma4_source.py --patches eco/dma4 --output $(DMA4_SOURCE)

# The model rules run inside the copy, so that model/ is the patched one
dma4-model: dma4-source
	$(MAKE) --no-print-directory -C $(DMA4_SOURCE) -f $(CURDIR)/mk/model.mk model MODEL_BUILD=$(DMA4_MODEL_BUILD)

dma4-model-test: dma4-source
	$(MAKE) --no-print-directory -C $(DMA4_SOURCE) -f $(CURDIR)/mk/model.mk model-test
