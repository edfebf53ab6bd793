[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 8
timeout 600

[engines]
smtbmc yices

[script]
read_slang --top address_hold --blackboxed-module tile_fetcher --blackboxed-module header_cache --blackboxed-module fetch_fifo --blackboxed-module distributor ofmt_pkg.sv tile_fetcher.sv header_cache.sv sram_256x64.sv fakeram_256x64.v fetch_fifo.sv regfile_64x64.sv fakeregfile_64x64.v distributor.sv front_end.sv address_hold.sv
# hierarchy -smtcheck refuses black boxes, so their cells are deleted and their outputs left free
delete t:tile_fetcher t:header_cache t:fetch_fifo t:distributor
prep -top address_hold

[files]
../../rtl/ofmt_pkg.sv
../../rtl/tile_fetcher.sv
../../rtl/header_cache.sv
../../rtl/sram_256x64.sv
../../rtl/models/fakeram_256x64.v
../../rtl/fetch_fifo.sv
../../rtl/regfile_64x64.sv
../../rtl/models/fakeregfile_64x64.v
../../rtl/distributor.sv
front_end.sv ${FORMAL_FRONT_END}
address_hold.sv
