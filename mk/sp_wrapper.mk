# unit bench of release 2.0's single-port wrapper, on the derivative's copy
SP_WRAPPER := $(UNIT)/sp_wrapper
SP_WRAPPER_RTL = $(SP_SRC)/rtl/tbc_sram_1p.sv
SP_WRAPPER_SIM := -f tests/unit/sp_wrapper/files.f
SP_WRAPPER_CHECK := python3 tests/unit/sp_wrapper/check_assertions.py

# edits of the wrapper that the bench must reject: the write made at the read's edge, where the macro
# writes through and the read returns the new word; the write that meets a read dropped instead of held;
# pending_read made always true; a reset that never arms the assertions; A_REN raised at writes, so the
# macro writes through and A_DOUT changes before the first read
SP_WRAPPER_EDIT_write_at_once := s/assign port_write = ~read_enable & (pending_write | write_enable);/assign port_write = pending_write | write_enable;/
SP_WRAPPER_EDIT_write_lost := s/assign write_wait = write_enable & (read_enable | pending_write);/assign write_wait = write_enable \& pending_write;/
SP_WRAPPER_EDIT_read_unchecked := s/pending_write |-> !read_enable)/pending_write |-> pending_write)/
SP_WRAPPER_EDIT_disarmed := s/reset_seen <= 1.b1;/reset_seen <= reset_seen;/
SP_WRAPPER_EDIT_write_through := s/\.A_REN       (read_enable)/.A_REN       (read_enable | port_write)/

# $(call sp_wrapper_edit,NAME) writes the wrapper with edit NAME into $(SP_WRAPPER)/NAME and fails when the
# edit matches nothing
define sp_wrapper_edit
@mkdir -p $(SP_WRAPPER)/$(1)
sed -e '$(SP_WRAPPER_EDIT_$(1))' $(SP_WRAPPER_RTL) > $(SP_WRAPPER)/$(1)/tbc_sram_1p.sv
! cmp -s $(SP_WRAPPER_RTL) $(SP_WRAPPER)/$(1)/tbc_sram_1p.sv || { echo "edit $(1) changes nothing in tbc_sram_1p.sv"; exit 1; }
endef

SP_WRAPPER_RUNS := unit-sp-wrapper-random unit-sp-wrapper-collision unit-sp-wrapper-excluded unit-sp-wrapper-bad

.PHONY: unit-sp-wrapper $(SP_WRAPPER_RUNS)
unit-sp-wrapper: $(SP_WRAPPER_RUNS)
	@grep -h " edges, " $(addprefix $(SP_WRAPPER)/,random.log collision.log random_collisions.log overrun.log pending_read.log)
	@echo "unit-sp-wrapper: a collision's read returns the old word and the macro takes the write at the next edge, pending_overrun and pending_read fail their rows, and the five bad wrappers are rejected"

$(SP_WRAPPER_RUNS): unit-sp-wrapper-source

.PHONY: unit-sp-wrapper-source
unit-sp-wrapper-source: sp-source
	@test -f $(SP_WRAPPER_RTL) || { echo "unit-sp-wrapper: no $(SP_WRAPPER_RTL)"; exit 1; }

# reads and writes within the access pattern, with writes held back and resets while one waits
unit-sp-wrapper-random:
	$(call simulate,$(SP_WRAPPER_SIM) $(SP_WRAPPER_RTL) +test=random,sp_wrapper_tb,$(SP_WRAPPER)/random.log)
	$(SP_WRAPPER_CHECK) --rtl $(SP_WRAPPER_RTL) --log $(SP_WRAPPER)/random.log

# a read and a write of one address: the bench's own checks pass, and no_collision fails the run once for
# each collision that the bench made
unit-sp-wrapper-collision:
	$(call simulate_bad_input,$(SP_WRAPPER_SIM) $(SP_WRAPPER_RTL) +test=collision,sp_wrapper_tb,$(SP_WRAPPER)/collision.log,BENCH PASS)
	$(SP_WRAPPER_CHECK) --rtl $(SP_WRAPPER_RTL) --log $(SP_WRAPPER)/collision.log --expect no_collision
	$(call simulate_bad_input,$(SP_WRAPPER_SIM) $(SP_WRAPPER_RTL) +test=random_collisions,sp_wrapper_tb,$(SP_WRAPPER)/random_collisions.log,BENCH PASS)
	$(SP_WRAPPER_CHECK) --rtl $(SP_WRAPPER_RTL) --log $(SP_WRAPPER)/random_collisions.log --expect no_collision

# the two rows that the access pattern excludes, each failing on its own assertion
unit-sp-wrapper-excluded:
	$(call simulate_bad_input,$(SP_WRAPPER_SIM) $(SP_WRAPPER_RTL) +test=overrun,sp_wrapper_tb,$(SP_WRAPPER)/overrun.log,BENCH PASS)
	$(SP_WRAPPER_CHECK) --rtl $(SP_WRAPPER_RTL) --log $(SP_WRAPPER)/overrun.log --expect pending_overrun
	$(call simulate_bad_input,$(SP_WRAPPER_SIM) $(SP_WRAPPER_RTL) +test=pending_read,sp_wrapper_tb,$(SP_WRAPPER)/pending_read.log,BENCH PASS)
	$(SP_WRAPPER_CHECK) --rtl $(SP_WRAPPER_RTL) --log $(SP_WRAPPER)/pending_read.log --expect pending_read

# bad wrappers
# Without pending_read the run passes the simulator, and the count of that assertion's failures must fail.
unit-sp-wrapper-bad:
	$(call sp_wrapper_edit,write_at_once)
	$(call simulate_rejected,$(SP_WRAPPER_SIM) $(SP_WRAPPER)/write_at_once/tbc_sram_1p.sv +test=collision,sp_wrapper_tb,$(SP_WRAPPER)/write_at_once/collision.log)
	grep -q "collision at address 000: the macro was written at the read's edge" $(SP_WRAPPER)/write_at_once/collision.log
	grep -q "collision at address 000: the read returned the new word" $(SP_WRAPPER)/write_at_once/collision.log

	$(call sp_wrapper_edit,write_lost)
	$(call simulate_rejected,$(SP_WRAPPER_SIM) $(SP_WRAPPER)/write_lost/tbc_sram_1p.sv +test=collision,sp_wrapper_tb,$(SP_WRAPPER)/write_lost/collision.log)
	grep -q "collision at address 000: the write was not made at the edge after the read" $(SP_WRAPPER)/write_lost/collision.log
	$(call simulate_rejected,$(SP_WRAPPER_SIM) $(SP_WRAPPER)/write_lost/tbc_sram_1p.sv +test=random,sp_wrapper_tb,$(SP_WRAPPER)/write_lost/random.log)
	grep -q "^read data: [1-9][0-9]* errors" $(SP_WRAPPER)/write_lost/random.log

	$(call sp_wrapper_edit,read_unchecked)
	$(call simulate,$(SP_WRAPPER_SIM) $(SP_WRAPPER)/read_unchecked/tbc_sram_1p.sv +test=pending_read,sp_wrapper_tb,$(SP_WRAPPER)/read_unchecked/pending_read.log)
	! $(SP_WRAPPER_CHECK) --rtl $(SP_WRAPPER)/read_unchecked/tbc_sram_1p.sv --log $(SP_WRAPPER)/read_unchecked/pending_read.log \
	  > $(SP_WRAPPER)/read_unchecked/check.txt
	grep -q "ASSERTIONS FAIL: pending_read: 0 reports, 1 expected" $(SP_WRAPPER)/read_unchecked/check.txt

	$(call sp_wrapper_edit,disarmed)
	$(call simulate_rejected,$(SP_WRAPPER_SIM) $(SP_WRAPPER)/disarmed/tbc_sram_1p.sv +test=overrun,sp_wrapper_tb,$(SP_WRAPPER)/disarmed/overrun.log)
	grep -q "reset_seen is low after the reset" $(SP_WRAPPER)/disarmed/overrun.log

	$(call sp_wrapper_edit,write_through)
	$(call simulate_rejected,$(SP_WRAPPER_SIM) $(SP_WRAPPER)/write_through/tbc_sram_1p.sv +test=random,sp_wrapper_tb,$(SP_WRAPPER)/write_through/random.log)
	grep -q "^edge [0-9]*: read_data [0-9a-f]* before the first read" $(SP_WRAPPER)/write_through/random.log
