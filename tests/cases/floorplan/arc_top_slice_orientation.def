# ----------------------------------------------------------------------
# arc_top_slice_orientation.def   Top floorplan with u_slice1 unmirrored
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN arc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 594216 373410 ) ;
COMPONENTS 14 ;
    - u_slice0 arc_slice + FIXED ( 0 236790 ) N + HALO 2000 2000 2000 2000 ;
    - u_slice1 arc_slice + FIXED ( 303102 236790 ) N + HALO 2000 2000 2000 2000 ;
    - u_slice2 arc_slice + FIXED ( 0 0 ) FS + HALO 2000 2000 2000 2000 ;
    - u_slice3 arc_slice + FIXED ( 303102 0 ) S + HALO 2000 2000 2000 2000 ;
    - u_stream_in_fifo.u_ram_high.u_macro fakeregfile_128x64 + FIXED ( 24000 153120 ) FN + HALO 2000 2000 2000 2000 ;
    - u_stream_in_fifo.u_ram_low.u_macro fakeregfile_128x64 + FIXED ( 24000 186720 ) FN + HALO 2000 2000 2000 2000 ;
    - u_tile_stage.g_bank\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 60360 144720 ) FN + HALO 2000 2000 2000 2000 ;
    - u_tile_stage.g_bank\[1\].u_ram.u_macro fakeram_256x128 + FIXED ( 93080 144720 ) N + HALO 2000 2000 2000 2000 ;
    - u_tile_stage.g_bank\[2\].u_ram.u_macro fakeram_256x128 + FIXED ( 109800 144720 ) FN + HALO 2000 2000 2000 2000 ;
    - u_tile_stage.g_bank\[3\].u_ram.u_macro fakeram_256x128 + FIXED ( 142520 144720 ) N + HALO 2000 2000 2000 2000 ;
    - u_tile_stage.g_bank\[4\].u_ram.u_macro fakeram_256x128 + FIXED ( 159240 144720 ) FN + HALO 2000 2000 2000 2000 ;
    - u_result_reorder.g_bank\[0\].u_ram.u_macro fakeram_256x64 + FIXED ( 379102 144720 ) N + HALO 2000 2000 2000 2000 ;
    - u_result_reorder.g_bank\[1\].u_ram.u_macro fakeram_256x64 + FIXED ( 379102 186720 ) N + HALO 2000 2000 2000 2000 ;
    - u_stream_out_fifo.u_ram.u_macro fakeregfile_64x64 + FIXED ( 561856 172752 ) N + HALO 2000 2000 2000 2000 ;
END COMPONENTS
END DESIGN
