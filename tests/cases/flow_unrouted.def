VERSION 5.8 ;
DESIGN usb4_decode ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
- u_first BUFx2_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
- u_second BUFx2_ASAP7_75t_L + UNPLACED ;
END COMPONENTS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER ;
END SPECIALNETS
NETS 1 ;
- link ( u_first Y ) ( u_second A ) + USE SIGNAL ;
END NETS
END DESIGN
