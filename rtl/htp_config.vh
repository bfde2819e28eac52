// Shared sizes and the control bus that travels beside the samples
`ifndef HTP_CONFIG_VH
`define HTP_CONFIG_VH

// Equalizer taps per channel (4 to 10)
`define HTP_TAPS 10

// Control bus fields
`define CTL_VALID        0
`define CTL_FIRST        1
`define CTL_INDEX        5:2
`define CTL_ID           10:6
`define CTL_TURN_BEGIN   11
`define CTL_ARM          12
`define CTL_ORBIT_CLEAR  13
`define CTL_READBACK     14
`define CTL_MARK_TURN    20:15
`define CTL_MARK_RECORD  21
`define CTL_HDR          54:22
`define CTL_W            55

// Window header fields, as bits of the header
`define HDR_SLOT         6:0
`define HDR_RESERVED     13:7
`define HDR_KICK         7
`define HDR_FIRST_TURN   14
`define HDR_TURN         20:15
`define HDR_RECORDED     21
`define HDR_TRACK        23:22
`define HDR_SHIFT        26:24
`define HDR_SEQUENCE     32:27
`define HDR_W            33

// Readback request, carried in the header field of a readback marker
`define HDR_RB_START     11:0
`define HDR_RB_COUNT     24:12

// Output word types
`define TYPE_HEADER      2'd0
`define TYPE_DATA        2'd1
`define TYPE_READBACK    2'd2
`define TYPE_STATUS      2'd3

`endif
