s/^hold_buffers: [0-9]* in the design/hold_buffers: 1601 in the design/
