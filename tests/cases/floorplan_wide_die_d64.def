VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN voq_slice_d64 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 420228 165240 ) ;
ROW ROW_312_2 asap7sc7p5t 35424 85320 N DO 219 BY 1 STEP 54 0 ;
ROW ROW_603 asap7sc7p5t 1080 163890 FS DO 7742 BY 1 STEP 54 0 ;
TRACKS X 16 DO 6330 STEP 64 LAYER M7 ;
COMPONENTS 20 ;
    - u_slice.u_bank0.u_check.u_ram fakeram_256x64 + FIXED ( 81580 43392 ) FN ;
    - u_slice.u_bank0.u_data_a.u_ram fakeram7_256x256 + FIXED ( 1080 1104 ) FN ;
    - u_slice.u_bank0.u_data_b.u_ram fakeram7_256x256 + FIXED ( 48330 1104 ) N ;
    - u_slice.u_bank0.u_desc.u_ram fakeram7_256x32 + FIXED ( 89940 1104 ) FN ;
    - u_slice.u_bank1.u_check.u_ram fakeram_256x64 + FIXED ( 105300 43392 ) N ;
    - u_slice.u_bank1.u_data_a.u_ram fakeram7_256x256 + FIXED ( 122020 1104 ) FN ;
    - u_slice.u_bank1.u_data_b.u_ram fakeram7_256x256 + FIXED ( 169290 1104 ) N ;
    - u_slice.u_bank1.u_desc.u_ram fakeram7_256x32 + FIXED ( 105300 1104 ) N ;
    - u_slice.u_bank2.u_check.u_ram fakeram_256x64 + FIXED ( 283054 43392 ) FN ;
    - u_slice.u_bank2.u_data_a.u_ram fakeram7_256x256 + FIXED ( 202540 1104 ) FN ;
    - u_slice.u_bank2.u_data_b.u_ram fakeram7_256x256 + FIXED ( 249804 1104 ) N ;
    - u_slice.u_bank2.u_desc.u_ram fakeram7_256x32 + FIXED ( 291414 1104 ) FN ;
    - u_slice.u_bank3.u_check.u_ram fakeram_256x64 + FIXED ( 306774 43392 ) N ;
    - u_slice.u_bank3.u_data_a.u_ram fakeram7_256x256 + FIXED ( 323494 1104 ) FN ;
    - u_slice.u_bank3.u_data_b.u_ram fakeram7_256x256 + FIXED ( 370764 1104 ) N ;
    - u_slice.u_bank3.u_desc.u_ram fakeram7_256x32 + FIXED ( 306774 1104 ) N ;
    - u_slice.u_link0.u_ram fakeregfile_128x64 + FIXED ( 116194 120528 ) N ;
    - u_slice.u_link1.u_ram fakeregfile_128x64 + FIXED ( 124554 120528 ) FN ;
    - u_slice.u_qstate0.u_ram fakeregfile_64x64 + FIXED ( 272194 126144 ) N ;
    - u_slice.u_qstate1.u_ram fakeregfile_64x64 + FIXED ( 280554 126144 ) FN ;
END COMPONENTS
END DESIGN
