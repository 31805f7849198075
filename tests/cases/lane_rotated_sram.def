# ------------------------------------------------------------------
# lane_rotated_sram.def : lane placement with one frame SRAM turned
# ------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mfsr_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 205956 75330 ) ;
COMPONENTS 17 ;
    - u_memory.g_sample\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 1080 32250 ) FN ;
    - u_memory.g_sample\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 33804 32250 ) N ;
    - u_memory.g_sample\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 52542 32250 ) E ;
    - u_memory.g_sample\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 85266 32250 ) N ;
    - u_memory.g_sample\[4\].u_sram.u_macro fakeram_256x64 + FIXED ( 104004 32250 ) FN ;
    - u_memory.g_sample\[5\].u_sram.u_macro fakeram_256x64 + FIXED ( 136728 32250 ) N ;
    - u_memory.g_sample\[6\].u_sram.u_macro fakeram_256x64 + FIXED ( 155466 32250 ) FN ;
    - u_memory.g_sample\[7\].u_sram.u_macro fakeram_256x64 + FIXED ( 188190 32250 ) N ;
    - u_memory.u_record_sram.u_macro fakeram7_128x64 + FIXED ( 188156 1080 ) N ;
    - chain0_flop SDFHx1_ASAP7_75t_R + PLACED ( 3000 1350 ) FS ;
    - chain1_flop SDFHx1_ASAP7_75t_R + PLACED ( 3400 1350 ) FS ;
    - chain2_flop SDFHx1_ASAP7_75t_R + PLACED ( 3800 1350 ) FS ;
    - chain3_flop SDFHx1_ASAP7_75t_R + PLACED ( 4200 1350 ) FS ;
    - chain4_flop SDFHx1_ASAP7_75t_R + PLACED ( 4600 1350 ) FS ;
    - chain5_flop SDFHx1_ASAP7_75t_R + PLACED ( 5000 1350 ) FS ;
    - chain6_flop SDFHx1_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
    - chain7_flop SDFHx1_ASAP7_75t_R + PLACED ( 5800 1350 ) FS ;
END COMPONENTS
PINS 16 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3200 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3400 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3600 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3800 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4000 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4200 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4400 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4600 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4800 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5200 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5400 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5600 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5800 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6000 42 ) N ;
END PINS
NETS 16 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( chain0_flop QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( chain1_flop QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( chain2_flop QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( chain3_flop QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( chain4_flop QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( chain5_flop QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( chain6_flop QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( chain7_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
