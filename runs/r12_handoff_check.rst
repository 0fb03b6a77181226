.. list-table:: Hand-off SDC check on the R12 layout, flow SPEF, in ps
   :header-rows: 1

   * - Mode, corner
     - Worst setup, project and hand-off SDC
     - Worst hold, project and hand-off SDC
     - Figures compared
     - Largest difference
   * - func, ``SS_aged``
     - +6.441, +6.441
     - +29.959, +29.959
     - 363
     - 0.002 (setup to ``ring_out_addr[0]``)
   * - func, ``TT``
     - +247.351, +247.351
     - +16.120, +16.120
     - 363
     - 0.002 (setup from ``scan_in[10]``)
   * - func, ``FF``
     - +304.712, +304.712
     - +11.229, +11.229
     - 363
     - 0.001 (setup to ``ring_out_addr[0]``)
   * - shift, ``SS_aged``
     - +4,597.446, +4,597.446
     - +29.959, +29.959
     - 352
     - 0.001 (setup from ``pix_in_cb[4]``)
   * - shift, ``TT``
     - +4,635.800, +4,635.800
     - +16.120, +16.120
     - 352
     - 0.001 (setup from ``pix_in_cr[0]``)
   * - shift, ``FF``
     - +4,652.775, +4,652.775
     - +11.229, +11.229
     - 352
     - 0.001 (setup from ``pix_in_cb[5]``)
