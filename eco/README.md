# eco

Functional ECO of release 1.1 on release 1.0's signed-off database.

## Change

Release 1.0 gated the AXI4-Lite request offers with the lite reset
synchronizer's asynchronous stage (`reset_n_async`). Its asynchronous
assertion therefore reached, through logic, the D pins of the three
request skids' valid and ready registers (9 flops) and the enables of the
6 clock gates in front of their data entries (112 flops). A `lite_rst_n`
that falls close to a `lite_clk` edge could leave those flops or gate
latches metastable for a cycle before the timed reset clears them. This is
the class of fault of design-review finding S3.

| Patch | Files | Change |
|---|---|---|
| `01-lite-skid-async-clear.patch` | kvg_skid, kvg_lite_regs, kvg_desc_queue, kvg_fetch_tracker | the lite skids (ASYNC_CLEAR) clear `main_full`, `spare_full` and `in_ready` asynchronously from `reset_n_async`, and the offers are no longer gated; the other two skids tie `clear_n` high |

The pins behave as before. The ready outputs still fall with the reset pin,
and no AW, W or AR is taken from the moment `lite_rst_n` falls, because
`in_ready` is cleared at once. The data entries keep no reset, since an
entry is read only while its full flag is set and a flag is set only at an
edge that loads the entry.

## Use

| Command | Result |
|---|---|
| `make eco-sources` | `build/eco/src`, a copy of rtl, tb, sim and design.json with the patches applied in name order |
| `make eco-synth` | the patched copy through the frozen synthesis script, variant eco_synth |
