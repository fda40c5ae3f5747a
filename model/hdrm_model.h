#ifndef HDRM_MODEL_H
#define HDRM_MODEL_H

#include <stdint.h>

#define HDRM_MIN_WIDTH 16
#define HDRM_MAX_WIDTH 256
#define HDRM_MIN_HEIGHT 16
#define HDRM_MAX_HEIGHT 4092

enum { HDRM_SHORT = 0, HDRM_REF = 1, HDRM_LONG = 2 };

/* score and weight planes are indexed 0 short, 1 long */
enum { HDRM_WS = 0, HDRM_WL = 1 };

/* REGISTER SET */

struct hdrm_regs {
    uint16_t black[3][4];
    uint16_t ratio_s;
    uint16_t ratio_l;
    uint16_t clip_r;
    uint16_t clip_l;
    uint16_t offset_s;
    uint16_t offset_l;
    uint16_t slope_s;
    uint16_t slope_l;
    uint16_t fall_s;
    uint16_t fall_l;
    uint16_t ramp_lo_s;
    uint16_t ramp_sh_s;
    uint16_t ramp_hi_l;
    uint16_t ramp_sh_l;
    uint16_t filter_k;
};

#define HDRM_REG_BLACK 0x00
#define HDRM_REG_RATIO_S 0x10
#define HDRM_REG_RATIO_L 0x11
#define HDRM_REG_CLIP_R 0x12
#define HDRM_REG_CLIP_L 0x13
#define HDRM_REG_OFFSET_S 0x14
#define HDRM_REG_OFFSET_L 0x15
#define HDRM_REG_SLOPE_S 0x16
#define HDRM_REG_SLOPE_L 0x17
#define HDRM_REG_FALL_S 0x18
#define HDRM_REG_FALL_L 0x19
#define HDRM_REG_RAMP_LO_S 0x1A
#define HDRM_REG_RAMP_SH_S 0x1B
#define HDRM_REG_RAMP_HI_L 0x1C
#define HDRM_REG_RAMP_SH_L 0x1D
#define HDRM_REG_FILTER_K 0x1E
#define HDRM_REG_STATUS 0x20
#define HDRM_REG_ID 0x21

#define HDRM_STATUS_WIDTH_ERROR 0x10
#define HDRM_STATUS_LENGTH_ERROR 0x20
#define HDRM_STATUS_HEIGHT_ERROR 0x40

void hdrm_regs_clear(struct hdrm_regs *regs);
void hdrm_regs_write(struct hdrm_regs *regs, unsigned address, unsigned value);
int hdrm_regs_read(const struct hdrm_regs *regs, unsigned address, unsigned *value);

/* STREAMS */

struct hdrm_quad {
    uint16_t raw[3][4];                  /* bracket, channel */
    unsigned char sof;
    unsigned char eol;
    unsigned char eos;
};

struct hdrm_out_quad {
    uint16_t data[4];
    unsigned char sof;
    unsigned char eol;
    unsigned char eos;
};

/* A stripe after shaping: width x height quads in raster order. */
struct hdrm_stripe {
    int width;
    int height;
    int sof;
    int errors;                          /* status bits 4 to 6 */
    struct hdrm_quad *quads;
};

int hdrm_shape(const struct hdrm_quad *in, long count, struct hdrm_stripe **stripes, int *stripe_count);
void hdrm_stripes_free(struct hdrm_stripe *stripes, int stripe_count);

/* PLANES */

struct hdrm_planes {
    int width;
    int height;
    int32_t *g0[3][4];
    int32_t *y[3];
    int32_t *clip;                       /* bit 0 reference, bit 1 long */
    int32_t *score[2];
    int32_t *w[2];
    int32_t *m[2];
    int32_t *d[2];
    int32_t *g1[3][4];
    int32_t *g2[3][4];
    int32_t *l0[3][4];
    int32_t *l1[3][4];
    int32_t *d1[2];
    int32_t *d2[2];
    int32_t *b0[4];
    int32_t *b1[4];
    int32_t *b2[4];
    int32_t *r1[4];
    int32_t *r0[4];
    int32_t *out[4];
};

int hdrm_planes_alloc(struct hdrm_planes *planes, int width, int height);
void hdrm_planes_free(struct hdrm_planes *planes);

int32_t hdrm_rnd(int64_t x, int n);
void hdrm_row_filter(const int32_t *score, int32_t *w, int count, int k);
void hdrm_reduce(const int32_t *in, int width, int height, int32_t *out);
void hdrm_expand(const int32_t *in, int width, int height, int32_t *out);

/* Merge one stripe (or a whole frame of any width that is a multiple of 4). */
int hdrm_merge(const struct hdrm_regs *regs, const struct hdrm_stripe *stripe, struct hdrm_planes *planes);

int hdrm_dump(const char *dir, int index, const struct hdrm_stripe *stripe, const struct hdrm_planes *planes);

/* Shape, merge and mark a whole input stream. Register set i is taken at
   the i-th stripe that starts with in_sof (set 0 also before the first). */
long hdrm_run(const struct hdrm_regs *sets, int set_count, const struct hdrm_quad *in, long in_count,
              struct hdrm_out_quad **out, int **stripe_errors, int *stripe_count, const char *dump_dir);

/* FILES */

long hdrm_read_in(const char *path, struct hdrm_quad **quads);
int hdrm_write_in(const char *path, const char *banner, const struct hdrm_quad *quads, long count);
long hdrm_read_out(const char *path, struct hdrm_out_quad **quads);
int hdrm_write_out(const char *path, const char *banner, const struct hdrm_out_quad *quads, long count);
int hdrm_read_regs(const char *path, struct hdrm_regs *regs);
int hdrm_write_regs(const char *path, const char *banner, const struct hdrm_regs *regs);
long hdrm_regs_lines(void);

#endif
