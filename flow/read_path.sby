[tasks]
linestore
cbuf
context

[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read_liberty -lib cells.lib fakeram7_256x256.lib fakeram_256x128.lib
linestore: read_slang --top dsc_linestore -F rtl.f read_path.sv
cbuf: read_slang --top dsc_cbuf -F rtl.f read_path.sv
context: read_slang --top dsc_sched_ctx -F rtl.f read_path.sv
# Macros and clock gates stay boxes with free outputs, so a gated register may load at any time.
cutpoint -blackbox
prep

[files]
cells.lib $READ_PATH_CELLS
fakeram7_256x256.lib $PLATFORM_DIR/lib/NLDM/fakeram7_256x256.lib
fakeram_256x128.lib $PLATFORM_DIR/lib/NLDM/fakeram_256x128.lib
rtl.f $READ_PATH_FILES
read_path.sv flow/read_path.sv
rtl $READ_PATH_RTL
