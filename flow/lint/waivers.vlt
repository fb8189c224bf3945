`verilator_config

// Waivers by line: an edit that moves a waived line brings its warning back, to be waived again

// Kit SRAM models

// The lint skips specify blocks, so it covers the SRAM function without its timing checks
lint_off -rule SPECIFYIGN -file "*/platforms/asap7/verilog/fakeram_256x*.v"

// The timing-check notifier is only read inside the skipped specify block
lint_off -rule UNUSEDSIGNAL -file "*/platforms/asap7/verilog/fakeram_256x*.v" -match "*'notifier'"

// Reset synchronizers

// The nine third-stage copies drive every clk load, so stage 2 has no reader outside the synchronizer
lint_off -rule PINCONNECTEMPTY -file "*/l15i_top.v" -lines 78

// With no copies rst_n_copy is only rst_n_out again, which the hclk side takes
lint_off -rule PINCONNECTEMPTY -file "*/l15i_top.v" -lines 97

// Scan chains, which the flow stitches after placement

// u_bank0 scan_out is tied to 0 until the stitch
lint_off -rule PINCONNECTEMPTY -file "*/l15i_top.v" -lines 417

// u_bank1 scan_out is tied to 0 until the stitch
lint_off -rule PINCONNECTEMPTY -file "*/l15i_top.v" -lines 447

// u_bank2 scan_out is tied to 0 until the stitch
lint_off -rule PINCONNECTEMPTY -file "*/l15i_top.v" -lines 477

// u_bank3 scan_out is tied to 0 until the stitch
lint_off -rule PINCONNECTEMPTY -file "*/l15i_top.v" -lines 507

// u_decomp scan_out is tied to 0 until the stitch
lint_off -rule PINCONNECTEMPTY -file "*/l15i_top.v" -lines 659

// The top's scan_in reaches the chains only through the stitch
lint_off -rule UNUSEDSIGNAL -file "*/l15i_top.v" -lines 9

// The bank's scan_in reaches its chains only through the stitch
lint_off -rule UNUSEDSIGNAL -file "*/l15i_bank.v" -lines 13

// The decompressor's scan_in reaches its chains only through the stitch
lint_off -rule UNUSEDSIGNAL -file "*/l15i_decomp.v" -lines 12

// Bank responses

// u_bank0 rsp_valid is not read because each port times its answers from its own grants (answer_select)
lint_off -rule PINCONNECTEMPTY -file "*/l15i_top.v" -lines 424

// u_bank1 rsp_valid is not read because each port times its answers from its own grants (answer_select)
lint_off -rule PINCONNECTEMPTY -file "*/l15i_top.v" -lines 454

// u_bank2 rsp_valid is not read because each port times its answers from its own grants (answer_select)
lint_off -rule PINCONNECTEMPTY -file "*/l15i_top.v" -lines 484

// u_bank3 rsp_valid is not read because each port times its answers from its own grants (answer_select)
lint_off -rule PINCONNECTEMPTY -file "*/l15i_top.v" -lines 514

// Bank fills

// u_bank0 fill_done is not read because the miss unit holds an entry from the request crossbar's line start, and
// the crossbar keeps requests for the line out of the bank until its last fill slot
lint_off -rule PINCONNECTEMPTY -file "*/l15i_top.v" -lines 431

// u_bank1 fill_done is not read because the miss unit holds an entry from the request crossbar's line start, and
// the crossbar keeps requests for the line out of the bank until its last fill slot
lint_off -rule PINCONNECTEMPTY -file "*/l15i_top.v" -lines 461

// u_bank2 fill_done is not read because the miss unit holds an entry from the request crossbar's line start, and
// the crossbar keeps requests for the line out of the bank until its last fill slot
lint_off -rule PINCONNECTEMPTY -file "*/l15i_top.v" -lines 491

// u_bank3 fill_done is not read because the miss unit holds an entry from the request crossbar's line start, and
// the crossbar keeps requests for the line out of the bank until its last fill slot
lint_off -rule PINCONNECTEMPTY -file "*/l15i_top.v" -lines 521

// fill_line[1:0] is the bank number, which already arrives as fill_bank
lint_off -rule UNUSEDSIGNAL -file "*/l15i_fill_route.v" -lines 11

// AXI read data

// Every sink counts its own beats, and a line split at a 4 KB boundary comes as two bursts of one ID
lint_off -rule UNUSEDSIGNAL -file "*/l15i_top.v" -lines 50

// RRESP[1] alone marks SLVERR and DECERR, and EXOKAY never comes because no read is exclusive
lint_off -rule UNUSEDSIGNAL -file "*/l15i_axi_rd.v" -lines 18

// AHB-Lite slave

// HTRANS[1] separates NONSEQ and SEQ from IDLE and BUSY, and BUSY is treated as IDLE
lint_off -rule UNUSEDSIGNAL -file "*/l15i_ahb.v" -lines 11

// HWDATA[10:2] falls in no register field (CONTROL and COMMAND use [1:0], the bases [31:11])
lint_off -rule UNUSEDSIGNAL -file "*/l15i_ahb.v" -lines 14

// Core ports and miss unit

// req_addr[4:0] is the byte offset inside the 32-byte response, which the interface ignores
lint_off -rule UNUSEDSIGNAL -file "*/l15i_port.v" -lines 16

// setup_span[1:0] is the word position in the last beat, and only the beat count setup_span[4:2] is used
lint_off -rule UNUSEDSIGNAL -file "*/l15i_miss.v" -lines 562
