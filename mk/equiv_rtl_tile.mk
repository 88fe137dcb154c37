# Equivalence of the diagonal loader and the tile with release 1.2, RTL against RTL
# The release's sources come out of git into the build folder and are the reference. The two
# versions do not hold the same registers, so these are free: after a reset, the current RTL from
# any power-up must act as the release does from some power-up. Only a proof passes, and a
# difference, no answer or a run that fails all fail.
.PHONY: equiv-rtl-loader equiv-rtl-streams equiv-rtl-tile
EQUIV_RTL_UNITS += loader streams tile
EQUIV_RTL_RELEASE ?= b8bac3a

# The stream writer is the smallest unit that holds the loader's adder.
LOADER_RTL_RELEASE := rtl/irc_stream_writer.sv rtl/irc_msub_real.sv rtl/irc_fp24_msub_part.sv
LOADER_RTL ?= rtl/irc_stream_writer.sv rtl/irc_fp24_add.sv

# The whole loader, whose stream receivers read the skid registers' data
STREAMS_RTL_RELEASE := rtl/irc_axis_skid.sv rtl/irc_stream_receiver.sv $(LOADER_RTL_RELEASE) rtl/irc_loader.sv
STREAMS_RTL := rtl/irc_axis_skid.sv rtl/irc_stream_receiver.sv $(LOADER_RTL) rtl/irc_loader.sv
TILE_RTL_RELEASE := rtl/irc_pkg.sv rtl/irc_clock_gate.sv rtl/irc_fp24_msub_part.sv rtl/irc_msub.sv \
    rtl/irc_tile_elements.sv rtl/irc_tile_step.sv rtl/irc_tile.sv
TILE_RTL ?= $(TILE_FILES)

# equiv_rtl(unit, top, release files, current files)
# The checker refuses paths through a link and inputs in its own folder, so the run takes the real
# build folder and keeps its inputs in in/.
define equiv_rtl
@mkdir -p $(BUILD)
@folder=$$(realpath $(BUILD))/equiv_rtl/$(1); \
rm -rf $$folder; \
mkdir -p $$folder/in/release; \
for file in $(3); do \
    git show $(EQUIV_RTL_RELEASE):$$file > $$folder/in/release/$$(basename $$file) || exit 1; \
done; \
(cd $$folder && $(SYNTH_REF) --top $(2) $(addprefix --lib ,$(SLOW_LIBERTY)) --findings in/findings.txt \
    -o in/reference.v $(addprefix in/release/,$(notdir $(3))) > reference.log 2>&1) \
    || { tail -20 $$folder/reference.log; exit 1; }; \
$(call rtl_gates,$(2),$(abspath $(4)),$$folder/in/candidate.gates.v) > $$folder/candidate.log 2>&1 \
    || { tail -20 $$folder/candidate.log; exit 1; }; \
$(call equiv_rtl_unit_job,$$folder,$(2)); \
cd $$folder; \
start=$$(date +%s); \
$(EQUIV) --config job.yaml > run.log 2>&1; \
status=$$?; \
grep -h "Verdict" run.log || tail -20 run.log; \
echo "equivalence of $(1) with $(EQUIV_RTL_RELEASE): exit $$status, $$(( $$(date +%s) - start )) s"; \
test $$status -eq 0
endef

equiv-rtl-loader:
	$(call equiv_rtl,loader,irc_stream_writer,$(LOADER_RTL_RELEASE),$(LOADER_RTL))

equiv-rtl-streams:
	$(call equiv_rtl,streams,irc_loader,$(STREAMS_RTL_RELEASE),$(STREAMS_RTL))

equiv-rtl-tile:
	$(call equiv_rtl,tile,irc_tile,$(TILE_RTL_RELEASE),$(TILE_RTL))
