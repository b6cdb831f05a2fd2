# Picture of the bank after ECO 1

ifeq ($(ECO1_BANK_BUILD),)
$(error eco/eco1/picture.mk needs ECO1_BANK_BUILD, so include it after the ECO 1 bank section of the Makefile)
endif

ECO1_PICTURE_BUILD ?= build/eco1_picture

.PHONY: eco1-bank-picture
eco1-bank-picture: runs/$(BANK)_eco1.png

# Take the two DEFs as they are, since a rule on the databases would rebuild
# release 1.0 or the ECO stage whenever a flow file is newer
runs/$(BANK)_eco1.png: $(ECO1_BANK_BUILD)/6_final.def $(BANK_BUILD)/6_final.def flow/$(BANK)/eco_picture.tcl
	@mkdir -p $(ECO1_PICTURE_BUILD)
	PICTURE_DEF=$(ECO1_BANK_BUILD)/6_final.def PICTURE_START_DEF=$(BANK_BUILD)/6_final.def \
	  PICTURE_LEFS="$(BANK_LEFS)" PICTURE_PNG=$(ECO1_PICTURE_BUILD)/$(@F) PICTURE_RESOLUTION=0.12 \
	  $(VIEW_RUN) flow/$(BANK)/eco_picture.tcl 2>&1 | tee $(ECO1_PICTURE_BUILD)/picture.log
	mv $(ECO1_PICTURE_BUILD)/$(@F) $@
