# ==========================================================================
# valerian_amc.common.toml : implementation settings of every layout
# ==========================================================================
# Included by the block's configuration and by each ECO's: modes, macros,
# scan, crossings, power and allowed structure follow the implementation.

# ==========================================================================
# Modes
# ==========================================================================

# Function first: it is the main mode
[[mode]]
name = "func"
sdc  = ["constraints/valerian_amc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/valerian_amc_shift.sdc"]

# ==========================================================================
# Macros
# ==========================================================================

# Kit SRAMs, typical Liberty only. The LEF copies add antenna gate areas
# that the kit's LEF lacks (scripts/kit_views.py writes them).
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit's Liberty limits these pins to 0.04 ns of slew, which no cell drives; they are held to the constraints' 1.5 ns design limit"

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

# ==========================================================================
# Crossings (specification, section 8)
# ==========================================================================

# Reset: one synchroniser per domain, in function only
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin; two-stage reset synchroniser in each domain"

# In shift, test_mode passes rst_n straight to every domain's clears
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronisers; the tester holds rst_n high while shifting"

# Write FIFO pointers, Gray, two stages each way
[[crossing]]
scheme = "synchroniser"
from   = ["u_ch0.u_wfifo.wptr_gray", "u_ch0.u_wfifo.rptr_gray",
          "u_ch1.u_wfifo.wptr_gray", "u_ch1.u_wfifo.rptr_gray"]
reason = "write FIFO pointers cross as 10-bit Gray codes through two stages"

# Event FIFO pointers, Gray modulo 16, two stages each way
[[crossing]]
scheme = "synchroniser"
from   = ["u_evfifo.wptr_gray", "u_evfifo.rel_gray"]
reason = "event FIFO pointers cross as 4-bit Gray codes through two stages"

# Record control levels between the record manager and the ingress
[[crossing]]
scheme = "synchroniser"
from   = ["u_rec.acq_run", "u_rec.hold_req",
          "u_ingress.stop_ack", "u_ingress.hold_grant", "u_ingress.hold_refuse"]
reason = "run request, stop acknowledgement and the hold handshake's levels cross through two stages"

# Status counts, Gray, into the register domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_ingress.drops_gray", "u_ingress.refused_gray"]
reason = "DROPS and REFUSED count in aclk and cross as 16-bit Gray codes through two stages"

# Readback word counters, Gray modulo 16, two stages each way
[[crossing]]
scheme = "synchroniser"
from   = ["u_rb.write_gray", "u_rb.read_gray"]
reason = "readback word counters cross as 4-bit Gray codes through two stages; the read counter also carries the readback end"

# Event FIFO words, read behind the synchronised write pointer
[[crossing]]
scheme = "qualified"
from   = ["u_evfifo.entry*"]
reason = "event words are held in flops and read only behind the synchronised write pointer"

# Readback buffer, read behind the synchronised write counter
[[crossing]]
scheme = "qualified"
from   = ["u_rb.slot*"]
reason = "readback words are held in flops and read only behind the synchronised write counter"

# Held segment number, stable while the request is up
[[crossing]]
scheme = "qualified"
from   = ["u_rec.rb_seg_q"]
reason = "the held segment is stable from one cycle before the hold request rises until it falls, and is read only behind the synchronised request"

# Record settings, copied at record start
[[crossing]]
scheme = "static"
from   = ["u_rec.rec_seg_last", "u_rec.rec_seg_log2", "u_rec.rec_pre", "u_rec.rec_post", "u_rec.rec_single"]
reason = "record settings change only while acq_run is 0 and the ingress has acknowledged the stop"

# ==========================================================================
# Power
# ==========================================================================

# The workload run prints the full-load window
[power]
workload = "test=workload"
from_ns  = "full_start_ns"
to_ns    = "full_end_ns"

# ==========================================================================
# Allowed structure
# ==========================================================================

[[allow]]
what   = "constant_output"
names  = ["dfi0_wrdata_mask", "dfi1_wrdata_mask"]
reason = "no byte is ever masked: every burst writes a whole word (ports and registers document, section 5)"

