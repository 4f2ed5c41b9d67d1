// identification register, a constant from the part's build settings
localparam [2:0] INDEX_ID = 3'd6;
localparam [3:0] BASE_REVISION = 4'd0;
localparam [3:0] METAL_REVISION = `TARAWA_METAL_REVISION;
localparam [3:0] PART_CODE = `TARAWA_PART_CODE;
localparam [31:0] ID_VALUE = {20'd0, BASE_REVISION, METAL_REVISION, PART_CODE};
