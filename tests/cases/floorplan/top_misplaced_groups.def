VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fils_csi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 292448 149680 ) ;
COMPONENTS 24 ;
    - u_partition0 csi_partition + FIXED ( 2160 97520 ) N ;
    - u_partition1 csi_partition + FIXED ( 190288 97520 ) FN ;
    - u_partition2 csi_partition + FIXED ( 2160 2160 ) FS ;
    - u_partition3 csi_partition + FIXED ( 190288 2160 ) S ;
    - u_station1.out_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 119988 74790 ) N ;
    - u_station1.out_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 123012 74790 ) N ;
    - u_station1.out_data\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 125982 74790 ) N ;
    - u_station1.out_data\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 129006 74790 ) N ;
    - u_station2.out_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 143208 74790 ) N ;
    - u_station2.out_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 144720 74790 ) N ;
    - u_station2.out_data\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 146232 74790 ) N ;
    - u_station2.out_data\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 147744 74790 ) N ;
    - u_station3.out_data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 280422 74790 ) N ;
    - u_station3.out_data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 281448 74790 ) N ;
    - u_station3.out_data\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 282474 74790 ) N ;
    - u_station3.out_data\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 283446 74790 ) N ;
    - u_link0.chan_valid_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 108162 105570 ) N ;
    - u_beam_broadcast.u_beam_station0.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 108162 109620 ) N ;
    - u_link1.chan_valid_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 110160 106650 ) N ;
    - u_beam_broadcast.u_beam_station1.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 110160 110430 ) N ;
    - u_link2.chan_valid_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 108162 42120 ) N ;
    - u_beam_broadcast.u_beam_station2.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 108162 38070 ) N ;
    - u_link3.chan_valid_q$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 182304 42120 ) N ;
    - u_beam_broadcast.u_beam_station3.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 182304 38070 ) N ;
END COMPONENTS
END DESIGN
